source flow/sector/settings.tcl
source flow/common/read.tcl
set results $::env(RESULTS)
set start [clock seconds]

# NETLIST
read_verilog $results/synth/tas_sector.v
link_design tas_sector
read_sdc constraints/tas_sector_func.sdc
source flow/common/setup.tcl

# CORE SIZE
# The core width is a setting, from the die-area goal (Floorplan, Sector), and the top's
# outline is built around it. The utilization is counted for the cells as they will be once
# every flop is its scan twin.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_masters [$master getName]]} {
    set master [$db findMaster [dict get $scan_masters [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}]]
set core_x2 [expr {$core_margin_x + $sites * $site_width}]
set core_y2 [expr {$core_margin_y + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x2 + $core_margin_x}] [expr {$core_y2 + $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y $core_x2 $core_y2]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $min_signal_layer-$max_signal_layer

source flow/sector/macros.tcl
source flow/sector/pins.tcl
source flow/common/scan_replace.tcl
source flow/sector/grid.tcl

# SAVE
write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: [expr {[clock seconds] - $start}] s"
