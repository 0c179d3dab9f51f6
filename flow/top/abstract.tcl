source flow/top/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(SECTOR_LEF)
set results $::env(RESULTS)
file mkdir $results/views

read_db $results/eco/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# OUTLINE
# The die is an L. The notch is the box between the corner of the bounding box that the
# outline leaves out and the one vertex that lies inside the bounding box.
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set outline [[$block getDieAreaPolygon] getPoints]
if {[llength $outline] != 6} {
  error "abstract: the die has [llength $outline] vertices, not the six of an L"
}
set corners [list [list $die_x1 $die_y1] [list $die_x2 $die_y1] [list $die_x2 $die_y2] [list $die_x1 $die_y2]]
set missing [lmap corner $corners { expr {$corner in $outline ? [continue] : $corner} }]
set inner [lmap point $outline {
  lassign $point x y
  expr {$x > $die_x1 && $x < $die_x2 && $y > $die_y1 && $y < $die_y2 ? $point : [continue]}
}]
if {[llength $missing] != 1 || [llength $inner] != 1} {
  error "abstract: the outline $outline is not an L"
}
lassign [lindex $missing 0] corner_x corner_y
lassign [lindex $inner 0] inner_x inner_y
set notch [list [expr {min($corner_x, $inner_x)}] [expr {min($corner_y, $inner_y)}] \
  [expr {max($corner_x, $inner_x)}] [expr {max($corner_y, $inner_y)}]]
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2

# The die's bounding box less the given boxes, as slabs cut at every x where a box starts
# or ends.
proc cover {clear} {
  global die_x1 die_y1 die_x2 die_y2
  set edges [list $die_x1 $die_x2]
  foreach box $clear {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set spans {}
    foreach box $clear {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $x1 && $bx2 >= $x2} {
        lappend spans [list $by1 $by2]
      }
    }
    set y $die_y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend rectangles [list $x1 $y $x2 $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $die_y2} {
      lappend rectangles [list $x1 $y $x2 $die_y2]
    }
  }
  return $rectangles
}

# PINS BY EDGE
# Every signal pin must reach the outline: the west or south edge, one of the notch's two
# inner edges, or the east or north edge where they bound the L. The track-input pins stop
# one spacing short of the notch, so a pin within 1 um of an edge is taken to face it, and
# its layer is kept clear from the pin to that edge and one spacing around, so that a
# wire from the notch can reach it.
set reach [expr {round(1.0 * $dbu)}]
set keep_clear {}
set sides {}
set gaps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x1 < $notch_x2 && $x2 > $notch_x1 && $y1 < $notch_y2 && $y2 > $notch_y1} {
        error "abstract: pin [$bterm getName] lies in the notch"
      }
      if {$x1 - $die_x1 <= $reach} {
        lassign [list west [expr {$x1 - $die_x1}]] side gap
        set lane [list $die_x1 $y1 $x2 $y2]
      } elseif {$y1 - $die_y1 <= $reach} {
        lassign [list south [expr {$y1 - $die_y1}]] side gap
        set lane [list $x1 $die_y1 $x2 $y2]
      } elseif {$notch_x1 - $x2 >= 0 && $notch_x1 - $x2 <= $reach && $y1 >= $notch_y1} {
        lassign [list "notch west" [expr {$notch_x1 - $x2}]] side gap
        set lane [list $x1 $y1 $notch_x1 $y2]
      } elseif {$notch_y1 - $y2 >= 0 && $notch_y1 - $y2 <= $reach && $x1 >= $notch_x1} {
        lassign [list "notch south" [expr {$notch_y1 - $y2}]] side gap
        set lane [list $x1 $y1 $x2 $notch_y1]
      } elseif {$die_x2 - $x2 <= $reach && $y2 <= $notch_y1} {
        lassign [list east [expr {$die_x2 - $x2}]] side gap
        set lane [list $x1 $y1 $die_x2 $y2]
      } elseif {$die_y2 - $y2 <= $reach && $x2 <= $notch_x1} {
        lassign [list north [expr {$die_y2 - $y2}]] side gap
        set lane [list $x1 $y1 $x2 $die_y2]
      } else {
        error "abstract: pin [$bterm getName] at [um $x1] [um $y1] faces no edge of the outline"
      }
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      lassign $lane lx1 ly1 lx2 ly2
      dict lappend keep_clear [$layer getName] [list [expr {max($die_x1, $lx1 - $spacing)}] \
        [expr {max($die_y1, $ly1 - $spacing)}] [expr {min($die_x2, $lx2 + $spacing)}] \
        [expr {min($die_y2, $ly2 + $spacing)}]]
      set key [list $side [$layer getName]]
      dict incr sides $key
      if {![dict exists $gaps $key] || $gap > [dict get $gaps $key]} {
        dict set gaps $key $gap
      }
    }
  }
}
set report [open $results/views/tas_top_pins.txt w]
puts $report [format "%-12s %-10s %5s  %s" edge layer pins "largest gap to the edge (um)"]
foreach key [lsort [dict keys $sides]] {
  puts $report [format "%-12s %-10s %5d  %s" {*}$key [dict get $sides $key] [um [dict get $gaps $key]]]
}
close $report

# ABSTRACT
set lef $results/views/tas_top.lef
write_abstract_lef -bloat_occupied_layers $lef.full

# OBSTRUCTIONS
# The writer blocks each layer over the whole bounding box, notch included, which would
# keep the track-interface block out of the notch. Every layer is blocked over the L
# alone, less the lanes of its pins, and the supply pin layer also keeps one minimum
# spacing clear of every supply pin, so that the chip's straps can join the pins.
set layer [$tech findLayer $supply_pin_layer]
set spacing [$layer getSpacing]
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        incr supply_pins
        dict lappend keep_clear $supply_pin_layer [list [expr {max($die_x1, [$box xMin] - $spacing)}] \
          [expr {max($die_y1, [$box yMin] - $spacing)}] \
          [expr {min($die_x2, [$box xMax] + $spacing)}] \
          [expr {min($die_y2, [$box yMax] + $spacing)}]]
      }
    }
  }
}
if {$supply_pins == 0} {
  error "abstract: no supply pin on $supply_pin_layer"
}

# The written obstruction of each layer is replaced, and the outline is stated on the
# OVERLAP layer, since SIZE can only give the bounding box.
set input [open $lef.full]
set output [open $lef w]
set obstruction 0
set replacing 0
set replaced {}
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {$replacing && [lindex $words 0] eq "RECT"} {
    continue
  }
  set replacing 0
  puts $output $line
  if {$words eq "OBS"} {
    set obstruction 1
    puts $output "    LAYER OVERLAP ;"
    puts $output "     POLYGON  [join [lmap point $outline { join [lmap value $point {um $value}] }]] ;"
  } elseif {$words eq "END"} {
    set obstruction 0
  } elseif {$obstruction && [lindex $words 0] eq "LAYER" && [lindex $words end] eq ";"} {
    set replacing 1
    set name [lindex $words 1]
    lappend replaced $name
    set clear [list $notch]
    if {[dict exists $keep_clear $name]} {
      set clear [concat $clear [dict get $keep_clear $name]]
    }
    set shapes($name) [cover $clear]
    foreach box $shapes($name) {
      puts $output "     RECT  [join [lmap value $box {um $value}]] ;"
    }
  }
}
close $input
close $output
file delete $lef.full
if {$supply_pin_layer ni $replaced} {
  error "abstract: no obstruction on $supply_pin_layer was written"
}
puts "abstract: die [um $die_x2] x [um $die_y2] um, notch [um [expr {$notch_x2 - $notch_x1}]] x\
  [um [expr {$notch_y2 - $notch_y1}]] um, [llength $replaced] layers blocked over the L,\
  $supply_pin_layer in [llength $shapes($supply_pin_layer)] rectangles"
