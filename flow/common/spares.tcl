# SPARE CELLS
# Inverters, gates, muxes and scan flops for metal-only changes, placed on a grid over
# the rows once global placement and scan stitching are done, so that no chain takes a
# spare flop. Every input of a spare, the flop's clock and reset included, is held low by
# one tie cell beside it, and the outputs stay open.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]

# KINDS
# Kinds are interleaved in proportion to their counts, so that neighbouring places hold
# different kinds.
set total 0
set entries {}
foreach {kind cell count} $spare_cells {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "spares: no cell $cell"
  }
  lappend entries [list $kind $cell $count]
  incr total $count
}
set used [lrepeat [llength $entries] 0]
set sequence {}
for {set index 0} {$index < $total} {incr index} {
  set best -1
  set best_lag -1.0
  for {set entry 0} {$entry < [llength $entries]} {incr entry} {
    set count [lindex $entries $entry 2]
    set lag [expr {double($count) * ($index + 1) / $total - [lindex $used $entry]}]
    if {[lindex $used $entry] < $count && $lag > $best_lag} {
      set best $entry
      set best_lag $lag
    }
  }
  lset used $best [expr {[lindex $used $best] + 1}]
  lappend sequence [lrange [lindex $entries $best] 0 1]
}

# PLACES
# A grid over the core whose points fall on a row and clear of every macro by the
# clearance, made finer until it has a point for every spare. The top's notch has no rows.
set clearance [expr {round($spare_macro_clearance * $dbu)}]
set edge [expr {round(10.0 * $dbu)}]   ;# from the row ends
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

proc spare_place {x y} {
  global rows keepouts edge
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return {}
    }
  }
  foreach row $rows {
    lassign $row x1 y1 x2 y2 orient
    if {$y >= $y1 && $y < $y2 && $x >= $x1 + $edge && $x <= $x2 - $edge} {
      return [list $x1 $y1 $orient]
    }
  }
  return {}
}

set core [$block getCoreArea]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $total)}]
while {1} {
  set places {}
  set columns [expr {int([$core dx] / $pitch)}]
  set lines [expr {int([$core dy] / $pitch)}]
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
    set row_places {}
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set place [spare_place $x $y]
      if {[llength $place]} {
        lappend row_places [list $x {*}$place]
      }
    }
    if {$line % 2} {
      set row_places [lreverse $row_places]
    }
    lappend places {*}$row_places
  }
  if {[llength $places] >= $total} {
    break
  }
  set pitch [expr {$pitch * 0.97}]
  if {$pitch < $dbu} {
    error "spares: the rows have no room for $total spares"
  }
}
puts [format "spares: %d places on a %.1f um grid for %d spares" [llength $places] [expr {$pitch / $dbu}] $total]

# INSERTION
set site_width [expr {round($track_x_pitch * $dbu)}]
set numbers [dict create]
set untouched {}
for {set index 0} {$index < $total} {incr index} {
  lassign [lindex $sequence $index] kind cell
  lassign [lindex $places [expr {$index * [llength $places] / $total}]] x row_x y orient
  set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
  dict set numbers $kind [expr {$number + 1}]
  set name "${spare_prefix}${kind}_$number"

  set master [[ord::get_db] findMaster $cell]
  set spare [odb::dbInst_create $block $master $name]
  set tie [odb::dbInst_create $block $tie_master "tie_$name"]
  set low [odb::dbNet_create $block "tie_${name}_net"]
  [$tie findITerm L_LO] connect $low
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
      [$spare findITerm [$mterm getName]] connect $low
    }
  }

  set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
  $spare setOrient $orient
  $spare setLocation $x $y
  $spare setPlacementStatus PLACED
  $tie setOrient $orient
  $tie setLocation [expr {$x + [$master getWidth]}] $y
  $tie setPlacementStatus PLACED
  if {![$master isSequential]} {
    lappend untouched $name
  }
}

# The flops are left without dont_touch, which stops the clock tree builder at any
# register. Their tied clock keeps them off the tree and out of timing repair.
set_dont_touch [get_cells $untouched]
set counts [lmap kind [dict keys $numbers] {format "%d %s" [dict get $numbers $kind] $kind}]
puts "spares: $total cells ([join $counts {, }]), [llength $untouched] of them dont_touch"
