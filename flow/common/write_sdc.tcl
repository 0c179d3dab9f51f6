# HAND-OFF CONSTRAINTS
# A mode's constraints as the routed layout resolves them: the port budgets that count from
# the mean clock arrival name the register clock pin nearest that mean, so the written file
# stands without the procedures that found it.
set results $::env(RESULTS)
set design $::env(SDC_DESIGN)
set mode $::env(SDC_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {[info exists ::env(SDC_BLOCK_LEF)]} {
  read_lef $::env(SDC_BLOCK_LEF)
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
write_sdc -no_timestamp $::env(SDC_OUT)
