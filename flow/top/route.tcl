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
set block [ord::get_db_block]

# DETAILED ROUTE
detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -droute_end_iter 64 -verbose 1

# RESET NETS
source flow/common/reset_rules.tcl
reroute_tapered_reset_nets $block [list */RESET_B */SET_B $sector_master/core_rst_n] $results/reports/route_drc.rpt
check_antennas -report_file $results/reports/route_antennas.txt

# FILL
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

# SAVE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# EXTRACTION
# Nominal RC with the kit's cut resistances, read back scaled for each corner.
extract_kit $results/final.spef

set parasitics extracted
source flow/top/checks.tcl
source flow/common/reports.tcl
puts "route: [expr {[clock seconds] - $start}] s"
