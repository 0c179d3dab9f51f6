source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/read.tcl
set results $::env(RESULTS)
set start [clock seconds]
set stage grt

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tas_top_func.sdc
source flow/common/setup.tcl
unset_dont_use sg13g2_dlygate*

source flow/common/global_route.tcl

# SAVE
write_db $results/grt.odb
write_def $results/grt.def

set parasitics -global_routing
source flow/top/checks.tcl
source flow/common/reports.tcl
puts "grt: [expr {[clock seconds] - $start}] s"
