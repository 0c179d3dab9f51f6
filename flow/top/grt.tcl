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

set block [ord::get_db_block]
source flow/top/sector_diodes.tcl

# RESET NET RULES
# The sectors' reset pin counts as a set or reset pin. The rules are given again after the
# repairs, for the nets of any repeater that they add.
source flow/common/reset_rules.tcl
set reset_receivers [list */RESET_B */SET_B $sector_master/core_rst_n]
create_reset_rules
rule_reset_nets $block $reset_receivers

source flow/common/global_route.tcl

# CLOCK BALANCE
source flow/top/clock_balance.tcl
set block [ord::get_db_block]
set delays [balance_clock_pins $block $sector_master $sram_clock_lead $clock_delay_buffers]
global_route -start_incremental
insert_clock_delays $block $delays

# Antenna diodes came after the last design-rule repair, and their load put a few long
# nets over the slew limit once routed, so the rules are repaired once more here.
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $mode_ports]
detailed_placement
rule_reset_nets $block $reset_receivers
file delete -force $results/reports/${stage}_congestion.txt
global_route -end_incremental -congestion_report_file $results/reports/${stage}_congestion.txt
check_placement
estimate_parasitics -global_routing
foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
  puts [format "clock balance: %s/core_clk %.3f ns" $sector [late_arrival $sector/core_clk]]
}

# SAVE
write_db $results/grt.odb
write_def $results/grt.def

set parasitics -global_routing
source flow/top/checks.tcl
source flow/common/reports.tcl
puts "grt: [expr {[clock seconds] - $start}] s"
