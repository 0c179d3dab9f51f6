# SRAM STACK
# The two photon-store SRAMs sit in the south-east and north-east corners of the core, the
# south one mirrored, so that both pin edges face the logic between them and the east ports.
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 2} {
  error "macros: expected the two photon-store SRAMs, found [llength $srams]"
}
set srams [lsort -index 0 $srams]

set sram_master [[lindex $srams 0 1] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_x [expr {$core_x1 + floor(($core_x2 - $sram_width - $core_x1) / $site_width) * $site_width}]
set south_y $core_y1
set north_y [expr {$core_y1 + floor(($core_y2 - $sram_height - $core_y1) / $row_height) * $row_height}]

place_macro -macro_name [lindex $srams 0 0] -location [list $sram_x $south_y] -orientation $sram_south_orient -exact
place_macro -macro_name [lindex $srams 1 0] -location [list $sram_x $north_y] -orientation $sram_north_orient -exact
foreach sram $srams {
  [lindex $sram 1] setPlacementStatus FIRM
}

# KEEP-OUT
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
