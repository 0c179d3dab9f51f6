# REPORTS
# Slow corner, ideal clocks, with the derates and uncertainty of the constraints.
file mkdir $results/reports
set report $results/reports/$stage.txt
if {![info exists parasitics]} {
  set parasitics -placement
}
if {$parasitics ne "extracted"} {
  estimate_parasitics $parasitics
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {[info exists core_outline_area]} {
  set core_area $core_outline_area
}
set cell_area 0.0
set macro_area 0.0
set srams {}
set partitions {}
set cells 0
set hold_area 0.0
set flops 0
set gates 0
set buffers 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $::env(SRAM)} {
      lappend srams [$inst getName]
    } else {
      lappend partitions [$inst getName]
    }
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} {
    incr spares
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    incr gates
  } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
    incr buffers
  }
}

set channel [open $report w]
puts $channel "stage            $stage"
puts $channel [format "cells            %d (%d scan flops, %d clock gates, %d buffers and inverters)" $cells $flops $gates $buffers]
puts $channel [format "spare cells      %d" $spares]
puts $channel [format "cell area        %.0f um2" $cell_area]
puts $channel [format "macro area       %.0f um2" $macro_area]
puts $channel [format "core             %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $channel [format "utilization      %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "setup WNS        %.3f ns" [worst_slack -max]]
puts $channel [format "setup TNS        %.3f ns" [total_negative_slack -max]]
puts $channel [format "setup failing    %d endpoints" [sta::endpoint_violation_count max]]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach scene {slow fast} {
    puts $channel [format "hold WNS %-7s %.3f ns" $scene [worst_slack -min -scene $scene]]
  }
  puts $channel [format "hold failing     %d endpoints" [sta::endpoint_violation_count min]]
  puts $channel [format "hold cells area  %.0f um2 (%.1f %%)" $hold_area [expr {100 * $hold_area / $cell_area}]]

  # Clock arrivals at the slow corner, late edge, for each clock: registers, SRAM clock
  # pins and the clock pins of partitions apart.
  foreach clock [all_clocks] {
    set register_arrivals {}
    set sram_arrivals {}
    foreach pin [all_registers -clock [get_full_name $clock] -clock_pins -edge_triggered] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        continue
      }
      set master [get_property [get_property $pin instance] ref_name]
      if {$master eq $::env(SRAM)} {
        lappend sram_arrivals $arrival
      } elseif {![string match *gcp* $master] && ![get_property [get_property $pin instance] is_macro]} {
        lappend register_arrivals $arrival
      }
    }
    if {[llength $register_arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    puts $channel [format "%-16s registers %.3f to %.3f ns, mean %.3f ns (slow)" [get_full_name $clock] \
      [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $mean]
    if {[llength $sram_arrivals]} {
      puts $channel [format "%-16s SRAMs %.3f to %.3f ns (slow)" "" \
        [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
    }
  }
  foreach name $partitions {
    set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
    puts $channel [format "%-16s %.3f ns (slow)" "$name pin" $arrival]
  }
}
if {[info exists overflow_edges]} {
  puts $channel [format "route overflow   %d tracks on %d of %d gcell edges" $overflow_tracks $overflow_edges $gcell_edges]
}
puts $channel [format "runtime          %d s" [expr {[clock seconds] - $start}]]
close $channel

sta::redirect_file_append_begin $report
puts "\nWORST PATHS"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
if {[llength $srams]} {
  puts "\nSRAM READ PATHS"
  report_checks -path_delay max -from [get_cells $srams] -format full_clock_expanded -fields {slew cap fanout} -digits 3
  puts "\nSRAM INPUT PATHS"
  report_checks -path_delay max -to [get_cells $srams] -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
if {[llength $partitions]} {
  puts "\nPATHS FROM PARTITIONS"
  report_checks -path_delay max -from [get_cells $partitions] -format full_clock_expanded -fields {slew cap fanout} -digits 3
  puts "\nPATHS TO PARTITIONS"
  report_checks -path_delay max -to [get_cells $partitions] -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  puts "\nWORST HOLD PATHS"
  report_checks -path_delay min -scene fast -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
puts "\nDESIGN RULES"
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end
