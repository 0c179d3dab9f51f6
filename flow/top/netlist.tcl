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
# as the route stage extracts: nominal RC with the kit's cut resistances, and a copy for
# each corner, from which the top's views are written.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/parasitics.tcl
write_kit_spef $results/views/tas_top.spef
