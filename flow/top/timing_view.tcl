set corner $::env(VIEW_CORNER)
set results $::env(RESULTS)
file mkdir $results/views

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(SECTOR_LEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/eco/final.odb
read_sdc constraints/tas_top_views.sdc

# PARASITICS
# The trees are propagated and the wires extracted, so each view states the latency of
# both clocks through the top's tree and, by its timing view, the sector's. The extraction's
# copy for the view's corner carries sign-off's capacitance factor.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/parasitics.tcl
set_propagated_clock [all_clocks]
read_spef [corner_spef $results/views/tas_top.spef $corner]

# VIEW
# One corner a session: with several corners loaded, every view would get the slow
# corner's delays.
write_timing_model -library_name tas_top_$corner -cell_name tas_top $results/views/tas_top_$corner.lib

# CLOCK LATENCY
set report [open $results/views/tas_top_$corner.txt w]
puts $report "corner           $corner"
puts $report "source           eco/final"
close $report
sta::redirect_file_append_begin $results/views/tas_top_$corner.txt
report_clock_latency
report_clock_min_period
sta::redirect_file_end
