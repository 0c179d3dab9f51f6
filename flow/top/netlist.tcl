source flow/top/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(SECTOR_LEF)
set results $::env(RESULTS)
file mkdir $results/views

read_db $results/eco/final.odb
set block [ord::get_db_block]

# NETLISTS
# The physical-only cells are the fill cells and the antenna diodes. The flow places no
# tap or decap cells, but any found are left out as well.
write_verilog $results/views/tas_top.v
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] \
    || [string match sg13g2_antenna* $master] || [string match *tap* $master]} {
    lappend physical $master
  }
}
set physical [lsort -unique $physical]
if {![llength $physical]} {
  error "netlist: no physical-only cells found"
}
write_verilog -remove_cells $physical $results/views/tas_top_logic.v
puts "netlist: left out of tas_top_logic.v: $physical"

# EXTRACTION
# The ECO stage writes no parasitics, so the routed and mended top is extracted here,
# as the route stage extracts, at nominal RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/views/tas_top.spef
