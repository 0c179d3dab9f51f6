# FILL
# The kit's 800 um density windows at the notch reach 9.44 um into the L along the notch's
# west edge, where only fill holds Metal1. At the kit's fill space that strip held 21.9%
# Metal1 against the minimum of 25%, so the top's Metal1 fill takes the least space that
# the deck allows, as the sector's Metal2 and Metal3 do.
TOP_FILL_DENSE := Metal1
