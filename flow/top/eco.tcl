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
read_kit_spef $results/final.spef
set block [ord::get_db_block]

# EDITS
# The sector clock pins are trimmed to one arrival and the SRAM clock pins to the lead, and
# then the design rules and hold are repaired on the extracted wires, with margins for
# what the fill adds to them.
remove_fillers
file mkdir $results/eco
set touched {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The routed wires extracted once more before any edit leaves wires short of their pins.
extract_kit $results/eco/repair.spef

# The sector clock pins, brought to the latest of them on the extracted wires.
source flow/top/clock_trim.tcl
set clock_trim_tolerance 0.01     ;# sector pins this close to the latest are left alone
set clock_trim_max_slew 0.12      ;# at a sector clock pin, whose latency follows its slew
trim_sector_clocks $block $sector_master $clock_buffers $clock_trim_tolerance $clock_trim_max_slew

# The SRAM clock pins, as on the routed sector. The balance on the global routes takes
# whole buffers, and left the top's SRAM pins spread over 0.2 ns.
source flow/common/sram_clocks.tcl
trim_sram_clocks $block $sram_clock_lead $clock_buffers $sram_clock_max_slew $clock_delay_buffers \
  $sram_clock_tolerance

# The repairs below time the wires as extracted before the trims; only the trimmed
# clock buffers' wires differ.

set eco_slew_margin 20            ;# percent
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports $mode_ports]

# The metal fill, added to the GDS after the layout, lengthens the top's long wires by 0.2
# to 0.4 ns at the slow corner (make fill-timing, with the fill grounded). Setup is repaired
# to that margin, then hold.
set eco_setup_margin 0.45         ;# ns
set eco_hold_margin 0.02          ;# ns, at both corners
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin

# Every new or resized cell, and each of its nets, is placed and routed again.
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend movable $name
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: $name was removed, and its nets' wires would stand"
  }
}
puts "eco: [llength $movable] new or resized cells, [llength [lsort -unique $touched]] nets to route again"

# Only the new and resized cells may move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $name] < 0} {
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
write_db $results/eco/final.odb
write_def $results/eco/final.def
write_verilog $results/eco/final.v
puts "eco: [expr {[clock seconds] - $start}] s"
