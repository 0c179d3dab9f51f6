source flow/sector/settings.tcl
source flow/common/corners.tcl
set results $::env(RESULTS)
set start [clock seconds]
set stage grt

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tas_sector_func.sdc
source flow/common/setup.tcl
unset_dont_use sg13g2_dlygate*
set block [ord::get_db_block]

# RESET NET RULES
# Given again after the repairs, for the nets of any repeater that they add.
source flow/common/reset_rules.tcl
set reset_receivers {*/RESET_B */SET_B}
create_reset_rules
rule_reset_nets $block $reset_receivers

source flow/common/global_route.tcl
rule_reset_nets $block $reset_receivers

# SAVE
write_db $results/grt.odb
write_def $results/grt.def

set parasitics -global_routing
source flow/common/reports.tcl
puts "grt: [expr {[clock seconds] - $start}] s"
