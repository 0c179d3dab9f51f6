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


# The fill adds to the long nets as well: on release 1.8's first routed top, a 20% margin
# left a track-buffer SRAM's data pin 7 ps over its 0.595 ns limit at sign-off.
set eco_slew_margin 30            ;# percent
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports $mode_ports]

# The metal fill, added to the GDS after the layout, lengthens the top's long wires by 0.2
# to 0.4 ns at the slow corner (make fill-timing, with the fill grounded). Setup is repaired
# to that margin, then hold.
set eco_setup_margin 0.45         ;# ns
set eco_hold_margin 0.02          ;# ns, at both corners

# Sign-off reads the long nets into the SRAMs' inputs well over the flow's slew, with the
# fill, and the hold repair slows paths into them by taking their drivers down. On release
# 1.8's first routed top it took a buf_16 over about 600 um down to a buf_4, and a
# track-buffer data pin came out 7 ps over its 0.595 ns limit. The drivers of the SRAMs'
# inputs therefore keep their size through the timing repairs.
set sram_drivers {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$net getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && ![$driver isDoNotTouch] && [lsearch -exact $sram_drivers $driver] < 0} {
        lappend sram_drivers $driver
      }
    }
  }
}
foreach driver $sram_drivers {
  $driver setDoNotTouch 1
}
puts "eco: [llength $sram_drivers] drivers of SRAM inputs kept through the timing repairs"
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
foreach driver $sram_drivers {
  $driver setDoNotTouch 0
}

# PORT BUFFERS
# The timing repairs after placement may take out the buffer behind an input port (release
# 1.5 lost that of trk_valid at global routing), and sign-off wants a buffer at every port
# that switches. Each input port whose net reaches a cell other than a buffer or delay
# cell gets one again.
set port_buffer sg13g2_buf_4
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  if {[lsearch -exact $mode_ports [$bterm getName]] >= 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} { continue }
    set iterm
  }]
  if {![llength $loads]} {
    continue
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_$port_buffer_count -net_name port_net_$port_buffer_count
  lappend touched [$net getName]
  incr port_buffer_count
}
puts "eco: $port_buffer_count input ports buffered again"

# SECTOR INPUTS BEHIND METAL5
# Where the sector's abstract puts an input's gate behind Metal5, the top's wire on the
# lower layers counts against that small gate alone in sign-off's antenna check, which
# the router's own check did not flag (release 1.5: two such nets at 2.6 and 1.1 times the
# limit). Each such input gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set high_gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sector_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$net isDoNotTouch]} {
      continue
    }
    set model [[$iterm getMTerm] getDefaultAntennaModel]
    if {$model eq "NULL"} {
      continue
    }
    set low 0
    foreach entry [$model getGateArea] {
      if {[[lindex $entry 1] getRoutingLevel] < 5} {
        set low 1
      }
    }
    if {$low || ![llength [$model getGateArea]]} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "sector_high_diode_$high_gate_count"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend touched [$net getName]
    incr high_gate_count
  }
}
global_connect
puts "eco: $high_gate_count sector inputs behind Metal5 given a diode"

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
