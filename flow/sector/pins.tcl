# PORTS
# The ports whose names match one of the patterns, leaving out those placed already.
proc ports_matching {block patterns} {
  global placed_ports
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $placed_ports} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly over the span from low to high along one edge.
proc place_edge {names edge low high} {
  global pin_layer track_y_pitch placed_ports
  set count [llength $names]
  set pitch [expr {($high - $low) / $count}]
  if {$pitch < 2 * $track_y_pitch} {
    error "pins: [llength $names] ports do not fit on the $edge edge between $low and $high um"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [expr {double($edge eq "west" ? [$die xMin] : [$die xMax]) / [$block getDefUnits]}]
  set y [expr {$low + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    lappend placed_ports $name
    set y [expr {$y + $pitch}]
  }
}

set placed_ports {}

# WEST EDGE
# Hit links in link order from the south, each link's data, valid and ready together.
set links {}
foreach valid [ports_matching $block {hit_valid*}] {
  regexp {\[(\d+)\]} $valid -> link
  for {set bit [expr {32 * $link}]} {$bit < 32 * $link + 32} {incr bit} {
    lappend links "hit_data\[$bit\]"
  }
  lappend links $valid "hit_ready\[$link\]"
}
place_edge $links west $core_y1 $core_y2

# EAST EDGE
# The SRAMs stand in the north-east and south-east corners, so every east port goes
# between them, facing the logic between their pin edges.
set gap 5.0
set low [expr {$south_y + $sram_height + $gap}]
set high [expr {$north_y - $gap}]
set east [concat [ports_matching $block {evt_* cfg_* close_* front_*}] core_rst_n test_mode scan_en \
  [ports_matching $block {scan_in* scan_out*}] [ports_matching $block {rd_valid rd_slot* rd_beat*}] core_clk rd_data_valid \
  [ports_matching $block {rd_data[[]*}] [ports_matching $block {win_*}]]
place_edge $east east $low $high

set missing [ports_matching $block {*}]
if {[llength $missing]} {
  error "pins: no place for [join $missing]"
}
