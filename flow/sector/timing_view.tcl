set corner $::env(VIEW_CORNER)
set results $::env(RESULTS)
set stage $::env(VIEW_STAGE)
file mkdir $results/views

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/$stage.odb
read_sdc constraints/tas_sector_views.sdc

# PARASITICS
# A placed sector has no tree and its wires are estimated. A routed one has its tree
# propagated and its wires extracted, so the view states the real clock latency. Both
# are the kit's cut resistances with sign-off's capacitance factor for the view's corner,
# and the routed one reads the extraction's copy for that corner.
source flow/sector/settings.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/parasitics.tcl
set_kit_rc $corner
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_kit_spef $results/$stage.spef $corner
}

# VIEW
# One corner a session: with several corners loaded, every view would get the slow
# corner's clock to output.
write_timing_model -library_name tas_sector_$corner -cell_name tas_sector $results/views/tas_sector_$corner.lib

# CLOCK LATENCY
# A placed sector's view states no latency from the core_clk pin, since its clock is
# ideal, while this report counts the delay of the clock gates even then.
set report [open $results/views/tas_sector_$corner.txt w]
puts $report "corner           $corner"
puts $report "source           $stage"
close $report
sta::redirect_file_append_begin $results/views/tas_sector_$corner.txt
report_clock_latency
report_clock_min_period
sta::redirect_file_end
