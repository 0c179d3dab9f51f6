# PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(SECTOR_LEF)
read_def $::env(PICTURE_DEF)

# Wires are left out, so the cells show. The picture is drawn at twice its final scale,
# 1.7 um a pixel, since the viewer leaves out cells under about one pixel high.
save_image -resolution 1.7 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(PICTURE_PNG)
