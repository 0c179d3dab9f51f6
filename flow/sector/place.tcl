source flow/sector/settings.tcl
source flow/common/read.tcl
set results $::env(RESULTS)
set start [clock seconds]

read_db $results/floorplan.odb
read_sdc constraints/tas_sector_func.sdc
source flow/common/setup.tcl

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

source flow/common/scan_stitch.tcl

# SECOND GLOBAL PLACEMENT
# The chains add one net to every flop, so the placement is refined with them.
global_placement -incremental -timing_driven -density $place_density

source flow/common/spares.tcl

# REPAIR
# A buffer at every port, and buffer trees for the high-fanout nets, scan_en and the
# reset among them.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Legalizing lengthens some repaired nets, so their slew is repaired once more.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# SAVE
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

set stage place
source flow/common/reports.tcl
puts "place: [expr {[clock seconds] - $start}] s"
