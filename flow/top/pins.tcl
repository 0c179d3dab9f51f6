# PIN SHAPES
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set half [expr {$pin_length / 2}]
set horizontal_size [list $pin_length [lindex [microns [[$tech findLayer $horizontal_pin_layer] getWidth]] 0]]
set vertical_size [list [lindex [microns [[$tech findLayer $vertical_pin_layer] getWidth]] 0] $pin_length]

# Nearest track of a layer to a coordinate, in database units.
proc on_track {layer_name axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# HIT LINKS
# Each bit faces the same bit on its sector's west edge, so every link runs straight east
# across the strip. The sectors split each bus evenly, the first sector taking the low bits.
foreach bus {hit_data hit_valid hit_ready} {
  set bits [llength [lsearch -all -inline $ports "$bus\\\[*"]]
  set per_sector [expr {$bits / [llength $sectors]}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set sector [$block findInst [lindex $sectors [expr {$bit / $per_sector}]]]
    set box [[$sector findITerm "$bus\[[expr {$bit % $per_sector}]\]"] getBBox]
    set y [on_track $horizontal_pin_layer y [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name "$bus\[$bit\]" -layer $horizontal_pin_layer -pin_size $horizontal_size \
      -location [list $half [microns $y]]
  }
}

# TRACK INPUT
# From the notch's inner corner outwards: the handshake and the low half of the data along
# the notch's south edge, the high half up its west edge. The router's checker takes the notch
# for an obstruction, so these pins stop one spacing short of its edges.
set track_ports [concat [lsearch -all -inline -not [lsearch -all -inline $ports trk_*] trk_data*] \
  [lsearch -all -inline $ports trk_data*]]
set south_count [expr {[llength $track_ports] / 2}]
set vertical_gap [lindex [microns [[$tech findLayer $vertical_pin_layer] getSpacing]] 0]
set horizontal_gap [lindex [microns [[$tech findLayer $horizontal_pin_layer] getSpacing]] 0]
set pitch [expr {round($track_pin_pitch * $dbu)}]
set offset [expr {round($track_pin_corner * $dbu)}]
foreach name [lrange $track_ports 0 [expr {$south_count - 1}]] {
  set x [on_track $vertical_pin_layer x [expr {$notch_x + $offset}]]
  place_pin -pin_name $name -layer $vertical_pin_layer -pin_size $vertical_size \
    -location [list [microns $x] [expr {[microns $notch_die_y] - $half - $vertical_gap}]]
  incr offset $pitch
}
set offset [expr {round($track_pin_corner * $dbu)}]
foreach name [lrange $track_ports $south_count end] {
  set y [on_track $horizontal_pin_layer y [expr {$notch_die_y + $offset}]]
  place_pin -pin_name $name -layer $horizontal_pin_layer -pin_size $horizontal_size \
    -location [list [expr {[microns $notch_x] - $half - $horizontal_gap}] [microns $y]]
  incr offset $pitch
}

# CLOCK
# core_clk enters below the middle of the central channel, where its trunk starts.
set x [on_track $vertical_pin_layer x [expr {($channel_x + $east_x) / 2}]]
place_pin -pin_name core_clk -layer $vertical_pin_layer -pin_size $vertical_size \
  -location [list [microns $x] $half]

# SOUTH EDGE
# Reset and test below the central channel, photon output and AHB-Lite below the east column.
set channel_span [join [microns [list $channel_x $east_x]] -]
set east_span [join [microns [list $east_x $core_x2]] -]
set_io_pin_constraint -region bottom:$channel_span \
  -pin_names [concat core_rst_n test_mode [lsearch -all -inline $ports scan_*]]
set_io_pin_constraint -region bottom:$east_span -pin_names [lsearch -all -inline -regexp $ports {^(pho|ahb)_}]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -exclude left:* -exclude right:* -exclude top:*
