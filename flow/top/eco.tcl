source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/read.tcl
set results $::env(RESULTS)
set start [clock seconds]
set stage eco

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/tas_top_func.sdc
source flow/common/setup.tcl
read_spef $results/final.spef
set block [ord::get_db_block]

# EDITS
# The sector clock pins are trimmed to one arrival. Then the last misses of sign-off on
# the routed top, each mended where it is: a delay cell in
# front of one SRAM address pin that misses hold at the fast corner, and a driver of
# eight times the strength for a 360 um wire to one clock gate's test pin whose slew is
# over the limit.
remove_fillers
set touched {}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# The sector clock pins, brought to the latest of them on the extracted wires.
source flow/top/clock_trim.tcl
set clock_trim_tolerance 0.01     ;# sector pins this close to the latest are left alone
set clock_trim_max_slew 0.12      ;# at a sector clock pin, whose latency follows its slew
set resized [trim_sector_clocks $block $sector_master $clock_buffers $clock_trim_tolerance $clock_trim_max_slew]
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

set hold_pin [get_pins {u_track_buffer.gen_bank[2].u_memory.u_low.u_macro/A_ADDR[6]}]
lappend touched [get_name [get_nets -of_objects $hold_pin]]
insert_buffer -load_pins $hold_pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name eco_hold_0 -net_name eco_hold_net_0
lappend touched eco_hold_net_0

set slew_pin [get_pins {u_track_buffer.gen_bank[1].u_gate.u_gate/SCE}]
set slew_net [get_nets -of_objects $slew_pin]
set driver [[[$block findNet [get_name $slew_net]] getFirstOutput] getInst]
set stronger [regsub {_[0-9]+$} [[$driver getMaster] getName] _8]
$driver swapMaster [[ord::get_db] findMaster $stronger]
foreach iterm [$driver getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
    lappend touched [[$iterm getNet] getName]
  }
}

# Only the new and resized cells may move.
set movable [concat $resized [$driver getName]]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing $name] && [lsearch -exact $movable $name] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE THE TOUCHED NETS
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -droute_end_iter 64 \
  -output_drc $results/reports/eco_drc.rpt
check_antennas -report_file $results/reports/eco_antennas.txt
filler_placement $fill_cells
global_connect
check_placement

# SAVE
file mkdir $results/eco
write_db $results/eco/final.odb
write_def $results/eco/final.def
write_verilog $results/eco/final.v
puts "eco: [expr {[clock seconds] - $start}] s"
