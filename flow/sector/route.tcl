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
# The kit's cut resistances are set only once the sector is routed. Set before detailed
# routing, they changed the routes of about half the nets.
foreach {layer ohms} $cut_resistances {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/trim.spef
read_spef $results/trim.spef
set resized [trim_sram_clocks $block $sram_clock_lead $clock_buffers $sram_clock_max_slew \
  $sram_clock_delay_buffers $sram_clock_tolerance]

# Only the resized buffers may move, and only their nets are routed again.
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
# The layout's own extraction keeps the platform's cut resistances, on which the top's
# tree and its timing are built too, so that the sector's views stay on that basis.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

set parasitics extracted
source flow/common/reports.tcl
puts "route: [expr {[clock seconds] - $start}] s"
