source flow/top/settings.tcl
source flow/common/read.tcl
read_lef $::env(SECTOR_LEF)
set results $::env(RESULTS)
set start [clock seconds]

# NETLIST
read_verilog $results/synth/tas_top.v
link_design tas_top
read_sdc constraints/tas_top_func.sdc
source flow/common/setup.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source flow/top/outline.tcl
source flow/top/macros.tcl
source flow/top/pins.tcl
source flow/common/scan_replace.tcl
source flow/top/grid.tcl

# SAVE
write_db $results/floorplan.odb
write_def $results/floorplan.def

set stage floorplan
source flow/top/checks.tcl
puts "floorplan: [expr {[clock seconds] - $start}] s"
