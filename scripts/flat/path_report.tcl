# NAMED PATHS
# The worst path into each named pin of the flat layout, in one mode and corner, loaded as
# the flat sessions load it: for tracing one path through both levels.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source $::env(FLAT_INPUTS)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $netlist(tas_sector)
read_verilog $netlist(tas_top)
link_design tas_top
read_spef $parasitics(tas_top,$corner)
foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
  read_spef -path $sector $parasitics(tas_sector,$corner)
}
set ::clock_tree_built 1
read_sdc constraints/tas_top_$mode.sdc
set_propagated_clock [all_clocks]

foreach pattern $::env(FLAT_PINS) {
  set pins [get_pins $pattern]
  if {![llength $pins]} {
    error "path report: no pin matches $pattern"
  }
  foreach pin $pins {
    report_checks -path_delay $::env(FLAT_DELAY) -to $pin -format full_clock_expanded -digits 3
  }
}
