source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/read.tcl
set results $::env(RESULTS)
set start [clock seconds]
set stage route

read_db $results/grt.odb
set ::clock_tree_built 1
read_sdc constraints/tas_top_func.sdc
source flow/common/setup.tcl

source flow/common/detail_route.tcl

set parasitics extracted
source flow/top/checks.tcl
source flow/common/reports.tcl
puts "route: [expr {[clock seconds] - $start}] s"
