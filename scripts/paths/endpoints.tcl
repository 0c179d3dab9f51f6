# WORST ENDPOINTS
# One level's stage database at the slow corner, with the derates and uncertainty of the
# functional constraints: every core_clk endpoint within PATHS_SLACK of failing, with its
# startpoint and slack, into PATHS_OUT. A placed level has ideal clocks and estimated wires,
# a routed one its propagated tree and its extraction for the slow corner.
set level $::env(PATHS_LEVEL)
set stage $::env(PATHS_STAGE)
set out $::env(PATHS_OUT)

source flow/[expr {$level eq "tas_sector" ? "sector" : "top"}]/settings.tcl
source flow/common/read.tcl
if {$level eq "tas_top"} {
  read_lef $::env(SECTOR_LEF)
  read_liberty $::env(SECTOR_LIB)
}
read_db $::env(PATHS_DB)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/${level}_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/parasitics.tcl
set_kit_rc slow
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_kit_spef $::env(PATHS_SPEF) slow
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK) -sort_by_slack]
if {![llength $paths]} {
  error "endpoints: no path within $::env(PATHS_SLACK) ns of failing"
}
set channel [open $out w]
puts $channel "slack\tstartpoint\tendpoint"
foreach path $paths {
  puts $channel [format "%.3f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
puts "endpoints: [llength $paths] endpoints within $::env(PATHS_SLACK) ns, worst [format %.3f [worst_slack -max]] ns"
