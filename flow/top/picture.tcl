# PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(SECTOR_LEF)
read_def $::env(PICTURE_DEF)

# Signal wires are left out of the placed picture, so the cells show. The picture is drawn at twice its final scale,
# 1.7 um a pixel, since the viewer leaves out cells under about one pixel high.
set wires [expr {[info exists ::env(PICTURE_WIRES)] ? "true" : "false"}]
save_image -resolution 1.7 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] $::env(PICTURE_PNG)
