# RESET TREES
# Each synchronized reset is taken off the buffers that placement repair strung on it and
# driven again through a balanced tree of strong buffers, built by halving its loads by
# place. Once design-rule repair has put repeaters on its long wires (across the sector
# column), the whole tree is kept from timing repair, which had rebuffered the reset of far
# registers through chains of up to a dozen sg13g2_buf_1 on a side path.

# The net that reaches the most register resets within a few gates of the synchronizer,
# behind its test-mode select (a mux at the core, gates at the register port).
proc reset_root_net {block flop_pattern} {
  global reset_root_levels
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend frontier [[$inst findITerm Q] getNet]
    }
  }
  set best ""
  set best_count 0
  for {set level 0} {$level < $reset_root_levels} {incr level} {
    set next {}
    foreach net $frontier {
      set buffers {}
      set count 0
      foreach iterm [reset_loads $net buffers] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $net
        set best_count $count
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {$best eq ""} {
    error "reset tree: no register reset behind $flop_pattern"
  }
  return $best
}

# Loads beyond every plain buffer of the net, and those buffers.
proc reset_loads {net buffers_name} {
  upvar 1 $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend loads {*}[reset_loads [[$inst findITerm X] getNet] buffers]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y $iterm]
}

proc half_perimeter {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Parts cut across the longer side, each a whole number of subtrees of the given capacity
# where the count allows, so that the leaves below are full.
proc split_points {points ways capacity} {
  if {$ways < 2 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set count [llength $sorted]
  set first [expr {$ways / 2}]
  set cut [expr {round(double($count) * $first / $ways / $capacity) * $capacity}]
  if {$cut < 1 || $cut >= $count} {
    set cut [expr {$count * $first / $ways}]
  }
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first $capacity] \
    [split_points [lrange $sorted $cut end] [expr {$ways - $first}] $capacity]]
}

# A node's buffer stands at the standard-cell load nearest to its loads' centroid, which
# is always on a row, and legalization moves it beside that cell. Sector and SRAM pins lie
# on macro edges and serve only when nothing else is near.
proc tree_anchor {points} {
  set count [llength $points]
  set cx [expr {[tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]]}]
  set cy [expr {[tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]]}]
  set best ""
  foreach point $points {
    lassign $point x y iterm
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set distance [expr {$distance + 1000000000}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return [lrange $best 1 2]
}

proc build_reset_node {block points prefix depth} {
  global reset_tree reset_wide_span reset_node_span reset_fanout reset_buffer reset_leaf_buffer
  set dbu [$block getDefUnits]
  set span [expr {[half_perimeter $points] / double($dbu)}]
  set count [llength $points]
  if {$count <= $reset_fanout && $span <= $reset_node_span} {
    set loads [lmap point $points {lindex $point 2}]
    set master $reset_leaf_buffer
  } else {
    if {$span > $reset_wide_span} {
      set ways 2
    } elseif {$span > $reset_node_span} {
      set ways 4
    } else {
      set ways $reset_fanout
    }
    # A subtree one level shorter holds up to capacity loads.
    set capacity $reset_fanout
    while {$capacity * $reset_fanout < $count} {
      set capacity [expr {$capacity * $reset_fanout}]
    }
    set ways [expr {max(2, min($ways, ($count + $capacity - 1) / $capacity))}]
    set parts [split_points $points $ways $capacity]
    set loads {}
    foreach part $parts {
      lappend loads [build_reset_node $block $part $prefix [expr {$depth + 1}]]
    }
    set master $reset_buffer
  }

  set index [incr reset_tree(count)]
  set reset_tree(depth) [expr {max($reset_tree(depth), $depth + 1)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$index"]
  set net [odb::dbNet_create $block "${prefix}_${index}_net"]
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  lassign [tree_anchor $points] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend reset_tree(insts) [$buffer getName]
  lappend reset_tree(nets) [$net getName]
  return [$buffer findITerm A]
}

proc build_reset_tree {block flop_pattern prefix} {
  global reset_tree reset_buffer
  set root [reset_root_net $block $flop_pattern]
  set buffers {}
  set loads [reset_loads $root buffers]
  set points [lmap iterm $loads {load_point $iterm}]
  foreach iterm $loads {
    $iterm disconnect
  }
  # The strip's feed buffers are among them, kept from timing-driven placement alone.
  foreach buffer $buffers {
    $buffer setDoNotTouch 0
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && $net ne $root} {
      odb::dbNet_destroy $net
    }
  }

  # The root buffer stands by the select, so that the select drives one short wire.
  array set reset_tree {count 0 depth 0 insts {} nets {}}
  set input [build_reset_node $block $points $prefix 1]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $reset_buffer] "${prefix}_root"]
  set net [odb::dbNet_create $block "${prefix}_root_net"]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  $input connect $net
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend reset_tree(insts) [$buffer getName]
  lappend reset_tree(nets) [$root getName] [$net getName]

  # Repair may repeat the tree's long wires, but never resize its buffers.
  set_dont_touch [get_cells $reset_tree(insts)]
  puts [format "reset tree %s: %d loads, %d buffers removed, %d added, %d levels below the root" \
    $prefix [llength $loads] [llength $buffers] [llength $reset_tree(insts)] $reset_tree(depth)]
}

# Design-rule repair puts its repeaters on the tree's long wires at the smallest size that
# meets the slew limit, down to an sg13g2_buf_2 behind an sg13g2_buf_16 on 0.2 pF of wire.
# Each repeater weaker than the leaf buffer is resized to it before the tree is kept: on
# release 1.3's first layout such repeaters brought the reset to sector 0 0.43 ns later
# once the metal fill was in, and the router found ten of their nets open to crosstalk
# ahead of the reset pins.
proc keep_reset_tree {block flop_pattern} {
  global reset_leaf_buffer
  set root [reset_root_net $block $flop_pattern]
  set buffers {}
  reset_loads $root buffers
  regexp {_([0-9]+)$} $reset_leaf_buffer -> leaf_drive
  set resized 0
  foreach buffer $buffers {
    regexp {_([0-9]+)$} [[$buffer getMaster] getName] -> drive
    if {$drive < $leaf_drive} {
      replace_cell [get_cells [$buffer getName]] $reset_leaf_buffer
      incr resized
    }
  }
  set nets [list [$root getName]]
  foreach buffer $buffers {
    lappend nets [[[$buffer findITerm X] getNet] getName]
  }
  set_dont_touch [get_cells [lmap buffer $buffers {$buffer getName}]]
  set_dont_touch [get_nets $nets]
  puts "reset tree: [llength $buffers] buffers behind $flop_pattern kept from repair, $resized resized to $reset_leaf_buffer"
}

# Worst slew and the spread of late arrivals over the loads of the tree's last level.
proc report_reset_tree {prefix} {
  set pins {}
  foreach net [get_nets -quiet ${prefix}_*] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  set arrivals {}
  set worst_slew 0.0
  foreach pin $pins {
    if {![string match ${prefix}_* [get_full_name [get_property $pin instance]]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "reset tree %s: loads' arrival %.3f to %.3f ns, worst slew %.3f ns" $prefix \
    [lindex $arrivals 0] [lindex $arrivals end] $worst_slew]
}
