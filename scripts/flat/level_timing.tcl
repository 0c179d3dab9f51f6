set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
source $::env(FLAT_INPUTS)

# The number that a report prints after its label.
proc report_figure {command label} {
  with_output_to_variable text $command
  if {![regexp "$label (\[-+0-9.eE\]+)" $text -> value]} {
    error "no figure after '$label' in: $text"
  }
  return $value
}

# LIBRARIES
# The top's list ends with the sector's timing view of the corner.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLIST AND PARASITICS
read_verilog $netlist($level)
link_design $level
read_spef $parasitics($level,$corner)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks core_clk] period]

# ANNOTATION
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $out/annotation.txt w]
puts $file $annotation
close $file
set unannotated {}
set partial {}
set list none
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set list partial
  } elseif {[string trim $line] ne "" && $list ne "none"} {
    lappend $list [string trim $line]
  }
}
set loaded 0
foreach name $unannotated {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -filter "direction == input" -of_objects $net]]} {
    incr loaded
  }
}

# SLACK
set setup_wns [report_figure {report_worst_slack -max -digits 4} {worst slack max}]
set setup_tns [report_figure {report_tns -max -digits 4} {tns max}]
set hold_wns [report_figure {report_worst_slack -min -digits 4} {worst slack min}]
set hold_tns [report_figure {report_tns -min -digits 4} {tns min}]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1]]

# Register to register, and into the output ports.
set registers [all_registers]
set ends [find_timing_paths -from $registers -to $registers -path_delay max -sort_by_slack]
if {![llength $ends]} {
  error "no path between registers"
}
set setup_registers [format %.4f [get_property [lindex $ends 0] slack]]
set ends [find_timing_paths -to [all_outputs] -path_delay max -sort_by_slack]
if {![llength $ends]} {
  error "no path to an output port"
}
set setup_outputs [format %.4f [get_property [lindex $ends 0] slack]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $out/hold.rpt

# SUMMARY
set file [open $out/summary.tsv w]
puts $file "item\tvalue"
foreach {item value} [list level $level mode $mode corner $corner core_period_ns $core_period \
  setup_wns_ns $setup_wns setup_tns_ns $setup_tns \
  setup_failing_endpoints $setup_failing setup_registers_ns $setup_registers setup_outputs_ns $setup_outputs \
  hold_wns_ns $hold_wns hold_tns_ns $hold_tns hold_failing_endpoints $hold_failing \
  unannotated_drivers [llength $unannotated] unannotated_loaded_drivers $loaded \
  partially_annotated_drivers [llength $partial]] {
  puts $file "$item\t$value"
}
close $file
