# SECTORS
# One column along the west edge, the first sector by name at the south, all R0.
foreach name $sectors y $sector_y {
  place_macro -macro_name $name -location [microns [list $sector_x $y]] -orientation R0 -exact
}

# SRAMS
# The output buffer takes the southern pairs and the track buffer the rest. Sorted names put
# the two halves of one memory wrapper into one pair.
set output_srams [lsort -dictionary [lsearch -all -inline $srams $output_buffer_pattern]]
set track_srams [lsort -dictionary [lsearch -all -inline $srams $track_buffer_pattern]]
set column [concat $output_srams $track_srams]
if {[llength $column] != [llength $srams] || [llength $output_srams] % 2} {
  error "macros: the SRAMs do not split into output-buffer and track-buffer pairs"
}
foreach name $column place $sram_places {
  lassign $place y orientation
  place_macro -macro_name $name -location [microns [list $sram_x $y]] -orientation $orientation -exact
}
foreach name [concat $sectors $column] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# The back gaps between SRAM pairs are narrower than two halos, so the halos overlap there and
# the gaps keep no row. The back edges carry no pins to reach.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height $macro_halo

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $sectors $column] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The gaps between sectors are plain channels.
foreach lower [lrange $sectors 0 end-1] upper [lrange $sectors 1 end] {
  set south [[$block findInst $lower] getBBox]
  set north [[$block findInst $upper] getBBox]
  odb::dbBlockage_create $block [expr {[$south xMin] - $halo}] [$south yMax] \
    [expr {[$south xMax] + $halo}] [$north yMin]
}
