# PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(SECTOR_LEF)
read_def $::env(PICTURE_DEF)

# PICTURE_LAYERS, where given, limits the drawing to those layers (the grid, for one).
set options {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  lappend options -display_option {Layers/* false}
  foreach layer $::env(PICTURE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
  }
}
save_image -width 1200 {*}$options $::env(PICTURE_PNG)
