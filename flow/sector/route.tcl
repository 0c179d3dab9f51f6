source flow/sector/settings.tcl
source flow/common/corners.tcl
source flow/common/sram_clocks.tcl
set results $::env(RESULTS)
set start [clock seconds]
set stage route

read_db $results/grt.odb
set ::clock_tree_built 1
read_sdc constraints/tas_sector_func.sdc
source flow/common/setup.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -droute_end_iter 64 -verbose 1

# SRAM CLOCK TRIM
# On the routed wires, extracted as sign-off extracts them.
extract_kit $results/trim.spef
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
trim_sram_clocks $block $sram_clock_lead $clock_buffers $sram_clock_max_slew $sram_clock_delay_buffers \
  $sram_clock_tolerance

# DESIGN RULES ON THE ROUTED WIRES
# Global routes had put a long wire behind a small scan-enable buffer whose routed slew
# broke the limit at two clock gates, so the rules are repaired once more on the
# extraction, with the mode ports free.
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $mode_ports]
# New repeaters on the reset nets take the rule before they are routed.
source flow/common/reset_rules.tcl
set reset_receivers {*/RESET_B */SET_B}
rule_reset_nets $block $reset_receivers

# Only the new and resized cells may move, and only their nets are routed again.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "route: [llength $resized] new or resized cells after the trim and the design rules"
if {[llength $resized]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -droute_end_iter 64 -verbose 1
}

# RESET NETS
reroute_tapered_reset_nets $block $reset_receivers $results/reports/route_drc.rpt
check_antennas -report_file $results/reports/route_antennas.txt

# FILL
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

# SAVE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# EXTRACTION
# Nominal RC with the kit's cut resistances, and a copy for each corner, from which the
# sector's views are written.
extract_kit $results/final.spef

set parasitics extracted
source flow/common/reports.tcl
puts "route: [expr {[clock seconds] - $start}] s"
