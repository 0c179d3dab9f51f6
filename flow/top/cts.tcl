source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/read.tcl
source flow/common/sram_clocks.tcl
source flow/common/ties.tcl
source flow/common/gate_roots.tcl
source flow/top/reset_tree.tcl
set results $::env(RESULTS)
set start [clock seconds]
set sdc constraints/tas_top_func.sdc

read_db $results/place.odb
read_sdc $sdc
source flow/common/setup.tcl
set block [ord::get_db_block]

untangle_ties $block
detailed_placement

# CLOCK TREES
# core_clk and ahb_clk. The sectors' clock pins are sinks with the latency that their
# views state, so the tree reaches them that much earlier than the top's registers.
disconnect_sram_clocks $block
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
  -root_buf $clock_root_buffer {*}[tool_options clock_tree]
shrink_gate_roots $block $clock_buffers $gate_root_max_slew
hang_sram_clocks $block $sram_clock_lead $sram_clock_buffer $sram_clock_reach

# RESET TREES
foreach pattern $reset_synchronizers prefix {core_reset_tree ahb_reset_tree} {
  build_reset_tree $block $pattern $prefix
}
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
foreach pattern $reset_synchronizers {
  keep_reset_tree $block $pattern
}
estimate_parasitics -placement
foreach prefix {core_reset_tree ahb_reset_tree} {
  report_reset_tree $prefix
}

source flow/common/post_cts.tcl

# SAVE
write_db $results/cts.odb
write_def $results/cts.def

set stage cts
source flow/top/checks.tcl
source flow/common/reports.tcl
puts "cts: [expr {[clock seconds] - $start}] s"
