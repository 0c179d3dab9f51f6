# OUTLINE CHECKS
# Figures of the L-shaped floorplan, read back from the database: outline, utilization over
# the L, channel widths, and every macro's place.
file mkdir $results/reports
set report [open $results/reports/${stage}_outline.txt w]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc figure {label value} {
  global report
  puts $report [format "%-36s %s" $label $value]
}

# OUTLINE
# The notch corner is the one vertex of the die that lies on neither side of its box.
set die [$block getDieArea]
set core [$block getCoreArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set notch_core_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_area [expr {double([$core dx]) * [$core dy] - double([$core xMax] - $notch_core_x) * ([$core yMax] - $core_notch_y)}]
figure "die box (um)" "[um [$die dx]] x [um [$die dy]]"
figure "notch (um)" "[um [expr {[$die xMax] - $notch_x}]] x [um [expr {[$die yMax] - $notch_y}]]"
set core_outline_area [expr {$core_area / $dbu / $dbu}]
figure "core L area (um2)" [format %.0f $core_outline_area]

# UTILIZATION
# (standard cells + macros) / core, the core being the L.
set cell_area 0.0
set macro_area 0.0
set cells 0
set sectors {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $sector_master} {
    lappend sectors $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isBlock]} {
    lappend srams $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
figure "standard cells" $cells
figure "standard-cell area (um2)" [format %.0f [expr {$cell_area / $dbu / $dbu}]]
figure "macro area (um2)" [format %.0f [expr {$macro_area / $dbu / $dbu}]]
figure "utilization (%)" [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# CHANNELS
proc by_height {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}
set sectors [lsort -command by_height $sectors]
set srams [lsort -command by_height $srams]
set west [[lindex $sectors 0] getBBox]
figure "west strip (um)" [um [expr {[$west xMin] - [$core xMin]}]]
set gaps {}
foreach lower [lrange $sectors 0 end-1] upper [lrange $sectors 1 end] {
  lappend gaps [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
}
figure "sector gaps (um)" $gaps
figure "sectors to the notch (um)" [um [expr {$notch_core_x - [$west xMax]}]]
figure "sectors to SRAM column (um)" [um [expr {[[[lindex $srams 0] getBBox] xMin] - [$west xMax]}]]
figure "east passage (um)" [um [expr {[$core xMax] - [[[lindex $srams 0] getBBox] xMax]}]]
figure "south band (um)" [um [expr {[[[lindex $srams 0] getBBox] yMin] - [$core yMin]}]]
set pin_channels {}
set back_gaps {}
for {set index 1} {$index < [llength $srams]} {incr index} {
  set gap [um [expr {[[[lindex $srams $index] getBBox] yMin] - [[[lindex $srams [expr {$index - 1}]] getBBox] yMax]}]]
  if {$index % 2} {
    lappend pin_channels $gap
  } else {
    lappend back_gaps $gap
  }
}
figure "SRAM pin channels (um)" $pin_channels
figure "SRAM back gaps (um)" $back_gaps
figure "band below the notch (um)" [um [expr {$core_notch_y - [[[lindex $srams end] getBBox] yMax]}]]

# MACROS
# Each inside the L, on the manufacturing grid, placed, and clear of every other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat $sectors $srams]
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
    && ([$box xMax] <= $notch_core_x || [$box yMax] <= $core_notch_y)}]
  set aligned [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {!$inside || !$aligned || ![$inst isPlaced]} {
    puts $report "illegal: [$inst getName] (inside $inside, on grid $aligned, [$inst getPlacementStatus])"
    incr faults
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts $report "overlap: [[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
      incr faults
    }
  }
}
figure "macro faults" $faults
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "  %-50s %-3s %9s %9s" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# WEST STRIP
if {[info exists strip_cells]} {
  set area 0.0
  set outside 0
  set kept 0
  foreach name $strip_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    incr kept
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[lindex [$inst getLocation] 0] >= [$west xMin]} {
      incr outside
    }
  }
  set strip_area [expr {double([$west xMin] - [$core xMin]) * [$core dy]}]
  figure "west strip cells" $kept
  figure "west strip density (%)" [format %.1f [expr {100 * $area / $strip_area}]]
  figure "west strip cells east of it" $outside
}
close $report
