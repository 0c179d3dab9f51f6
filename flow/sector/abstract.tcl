source flow/sector/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set results $::env(RESULTS)
set stage $::env(VIEW_STAGE)
file mkdir $results/views

read_db $results/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# ABSTRACT
# Every layer that the sector uses is blocked over the whole block.
set lef $results/views/tas_sector.lef
write_abstract_lef -bloat_occupied_layers $lef.full

# SUPPLY PIN LAYER
# A blanket obstruction on the supply pin layer would cover the pins, and the top's vias
# from the layer above would land inside it. There the obstruction keeps one minimum
# spacing clear of every supply pin and covers the rest.
set layer [$tech findLayer $supply_pin_layer]
set spacing [$layer getSpacing]
set die [$block getDieArea]
set keep_clear {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend keep_clear [list [expr {max([$die xMin], [$box xMin] - $spacing)}] \
          [expr {max([$die yMin], [$box yMin] - $spacing)}] \
          [expr {min([$die xMax], [$box xMax] + $spacing)}] \
          [expr {min([$die yMax], [$box yMax] + $spacing)}]]
      }
    }
  }
}
if {[llength $keep_clear] == 0} {
  error "abstract: no supply pin on $supply_pin_layer"
}

# The die less the cleared boxes, cut into slabs at every x where a box starts or ends.
set edges [list [$die xMin] [$die xMax]]
foreach box $keep_clear {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -integer -unique $edges]
set obstructions {}
foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
  set spans {}
  foreach box $keep_clear {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $bx2 >= $x2} {
      lappend spans [list $by1 $by2]
    }
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2
    if {$y1 > $y} {
      lappend obstructions [list $x1 $y $x2 $y1]
    }
    set y [expr {max($y, $y2)}]
  }
  if {$y < [$die yMax]} {
    lappend obstructions [list $x1 $y $x2 [$die yMax]]
  }
}

# The written obstruction of the layer is replaced by these rectangles.
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set input [open $lef.full]
set output [open $lef w]
set obstruction 0
set replacing 0
set replaced 0
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {$replacing && [lindex $words 0] eq "RECT"} {
    continue
  }
  set replacing 0
  puts $output $line
  if {$words eq "OBS"} {
    set obstruction 1
  } elseif {$words eq "END"} {
    set obstruction 0
  } elseif {$obstruction && [join $words] eq "LAYER $supply_pin_layer ;"} {
    set replacing 1
    incr replaced
    foreach box $obstructions {
      puts $output "     RECT  [join [lmap value $box {um $value}]] ;"
    }
  }
}
close $input
close $output
file delete $lef.full
if {$replaced != 1} {
  error "abstract: found $replaced obstructions on $supply_pin_layer, expected one"
}
puts "abstract: $supply_pin_layer blocked in [llength $obstructions] rectangles,\
  [llength $keep_clear] supply pins kept clear by [um $spacing] um"
