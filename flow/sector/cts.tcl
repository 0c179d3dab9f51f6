source flow/sector/settings.tcl
source flow/common/corners.tcl
source flow/common/sram_clocks.tcl
source flow/common/ties.tcl
source flow/common/gate_roots.tcl
set results $::env(RESULTS)
set start [clock seconds]
set sdc constraints/tas_sector_func.sdc

read_db $results/place.odb
read_sdc $sdc
source flow/common/setup.tcl
set block [ord::get_db_block]

untangle_ties $block
detailed_placement

# CLOCK TREE
disconnect_sram_clocks $block
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
  -root_buf $clock_root_buffer {*}[tool_options clock_tree]
shrink_gate_roots $block $clock_buffers $gate_root_max_slew
hang_sram_clocks $block $sram_clock_lead $sram_clock_buffer $sram_clock_reach
detailed_placement

source flow/common/post_cts.tcl

# SAVE
write_db $results/cts.odb
write_def $results/cts.def

set stage cts
source flow/common/reports.tcl
puts "cts: [expr {[clock seconds] - $start}] s"
