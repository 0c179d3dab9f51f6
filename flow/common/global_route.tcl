# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $results/reports
# The router writes its congestion report only when some edge is over capacity, so the
# report of an earlier run is removed first.
file delete -force $results/reports/${stage}_congestion.txt
global_route -congestion_report_file $results/reports/${stage}_congestion.txt
estimate_parasitics -global_routing

# REPAIR
# Slack reads worse on global routes than on the placement, and the repairs are routed
# again incrementally.
global_route -start_incremental
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $mode_ports]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
# Hold repair places its buffers by the flops and leaves the long wire to the driver,
# which at a port is a small buffer, so the design rules are repaired once more.
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $mode_ports]
detailed_placement
file delete -force $results/reports/${stage}_congestion.txt
global_route -end_incremental -congestion_report_file $results/reports/${stage}_congestion.txt

set grid [[ord::get_db_block] getGCellGrid]
set gcell_edges [expr {2 * [llength [$grid getGridX]] * [llength [$grid getGridY]]}]
set overflow_edges 0
set overflow_tracks 0
if {[file exists $results/reports/${stage}_congestion.txt]} {
  set congestion [open $results/reports/${stage}_congestion.txt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr overflow_edges
      incr overflow_tracks [expr {$usage - $capacity}]
    }
  }
  close $congestion
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
estimate_parasitics -global_routing
