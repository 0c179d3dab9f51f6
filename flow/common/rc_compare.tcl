# EXTRACTION AGAINST SIGN-OFF
# One level's routed database at one corner, timed four ways: by the router's extractor on
# the platform's RC (2 ohm a cut, one set of values for every corner), as releases 1.0 and
# 1.1 were; by the router's extractor on the kit's cut resistances with sign-off's corner
# factor; by the flow's extraction of release 1.2 (OpenRCX as sign-off runs it, with the
# corner factor); and on sign-off's own parasitics of the same layout. Each row holds the
# worst slacks, the registers' clock arrivals and the SRAM lead.
set level $::env(RC_LEVEL)
set corner $::env(RC_CORNER)
set out $::env(RC_OUT)
file mkdir $out

source flow/[expr {$level eq "tas_sector" ? "sector" : "top"}]/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
if {$level eq "tas_top"} {
  read_lef $::env(SECTOR_LEF)
  read_liberty $::env(RC_SECTOR_LIB)
}
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/parasitics.tcl

# FIGURES
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "rc compare: no rising core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

proc figures {variant} {
  global level corner rows
  set registers {}
  set srams {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property [get_property $cell liberty_cell] name] eq $::env(SRAM)} {
      lappend srams [late_arrival $pin]
    } elseif {![get_property $cell is_macro]} {
      lappend registers [late_arrival $pin]
    }
  }
  if {![llength $registers] || ![llength $srams]} {
    error "rc compare: [llength $registers] registers and [llength $srams] SRAM clock pins found"
  }
  lassign [spread $registers] low high mean
  lassign [spread $srams] sram_low sram_high sram_mean
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  lappend rows [list $level $corner $variant [format %.3f $setup] [format %.3f $hold] [llength $registers] \
    [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]] \
    [format %.3f $sram_low] [format %.3f $sram_high] [format %.3f [expr {$mean - $sram_mean}]]]
  puts "rc compare: [join [lindex $rows end] { }]"
}
set rows {}

# PLATFORM RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${level}_platform.spef
read_spef $out/${level}_platform.spef
figures platform

# KIT CUTS AND CORNER FACTOR, ROUTER'S EXTRACTOR
set_kit_rc $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${level}_router.spef
scaled_spef $out/${level}_router.spef [dict get $corner_capacitance $corner] \
  [corner_spef $out/${level}_router.spef $corner]
read_spef [corner_spef $out/${level}_router.spef $corner]
figures router

# THE FLOW'S EXTRACTION
write_kit_spef $out/${level}_flow.spef
read_spef [corner_spef $out/${level}_flow.spef $corner]
figures flow

# SIGN-OFF'S PARASITICS
read_spef $::env(RC_SIGNOFF_SPEF)
figures signoff

set file [open $out/${level}_$corner.tsv w]
puts $file [join {level corner parasitics setup_ns hold_ns registers register_min_ns register_max_ns register_mean_ns
  register_spread_ns sram_min_ns sram_max_ns sram_lead_ns} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
