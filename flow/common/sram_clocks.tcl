# SRAM CLOCKS
# The SRAM clock pins are taken off the clock before the tree is built, so that the tree
# balances the registers alone. Afterwards every SRAM gets a buffer of its own, driving
# both of its clock pins, on the tree net that brings them closest to the registers' mean
# arrival less the planned lead. Arrivals are the slow corner's late ones.

proc sram_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq $::env(SRAM)} {
      foreach name {A_CLK B_CLK} {
        lappend pins [$inst findITerm $name]
      }
    }
  }
  return $pins
}

# The clock net that each SRAM had is kept, so that its buffer goes back onto that
# clock's own tree and never behind a clock gate.
proc disconnect_sram_clocks {block} {
  global sram_clock_roots
  set count 0
  foreach iterm [sram_clock_pins $block] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set sram_clock_roots([[$iterm getInst] getName]) [$net getName]
      $iterm disconnect
      incr count
    }
  }
  puts "sram clocks: $count pins taken off the clock for the tree"
}

# Whether a net of the tree builder belongs to the tree of the root net itself, and not
# to the tree behind a clock gate (clknet_1_0__f_core_clk against clknet_1_0__f__00140_).
proc on_tree {net root} {
  set suffix "_$root"
  if {![string match clknet_* $net] || [string range $net end-[expr {[string length $suffix] - 1}] end] ne $suffix} {
    return 0
  }
  set levels [string range $net 7 end-[string length $suffix]]
  return [regexp {^(leaf_)?[0-9_]*f?$} $levels]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# The top's ahb_clk registers are left out, since the SRAMs are clocked by core_clk.
proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    # Registers that the clock does not reach read as infinite.
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Whether a macro stands across the straight upright or level line between a tap and the
# SRAM's clock pins, which lie on the SRAM's own pin edge. Boxes are taken 1 um in from
# their edges, so that the pins' own macro counts only from beyond them.
proc behind_macro {block x y pin_x pin_y} {
  set inset [[ord::get_db_block] getDefUnits]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] + $inset}]
    set y1 [expr {[$box yMin] + $inset}]
    set x2 [expr {[$box xMax] - $inset}]
    set y2 [expr {[$box yMax] - $inset}]
    if {$x > $x1 && $x < $x2 && max($y, $pin_y) > $y1 && min($y, $pin_y) < $y2} {
      return 1
    }
    if {$y > $y1 && $y < $y2 && max($x, $pin_x) > $x1 && min($x, $pin_x) < $x2} {
      return 1
    }
  }
  return 0
}

proc hang_sram_clocks {block lead buffer_master max_reach} {
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $buffer_master]
  estimate_parasitics -placement
  set target [expr {[register_mean_arrival] - $lead}]
  puts [format "sram clocks: registers' mean arrival %.3f ns, SRAM target %.3f ns" [expr {$target + $lead}] $target]

  # Tree nets that can take one more load under the fanout limit of 8, by the clock net
  # that they were built from.
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net [pin_arrival [$inst getName]/X] $x $y]
  }

  set srams {}
  foreach iterm [sram_clock_pins $block] {
    dict lappend srams [$iterm getInst] $iterm
  }
  dict for {sram pins} $srams {
    set name [$sram getName]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]

    # The buffer stands beside the tap and drives the wire to the SRAM, so that the
    # tap's own registers see one small load more and no long wire.
    # Plain names only: the escaped brackets of the SRAM's name are not legal in SPEF.
    regsub -all {[^A-Za-z0-9]+} $name _ plain
    set buffer [odb::dbInst_create $block $master "sram_clock_[string trim $plain _]"]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }

    # Candidates by a first guess of buffer and wire delay, then the nearest few measured.
    # A tap behind a macro, seen from the pins, is left out: its wire would run round the
    # macro, at several times the distance that the reach counts.
    set root $::sram_clock_roots($name)
    set ranked {}
    foreach tap $taps {
      lassign $tap tap_net arrival x y
      if {![on_tree [$tap_net getName] $root]} {
        continue
      }
      if {[behind_macro $block $x $y $pin_x $pin_y]} {
        continue
      }
      set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$reach > $max_reach} {
        continue
      }
      set guess [expr {$arrival + 0.17 + 0.25e-3 * $reach}]
      lappend ranked [list [expr {abs($guess - $target)}] $tap_net $x $y]
    }
    if {[llength $ranked] == 0} {
      error "sram clocks: no net of the $root tree within $max_reach um of $name"
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
      lassign $candidate guess tap_net x y
      # An earlier SRAM may have taken the last load that the fanout limit leaves.
      set input [$buffer findITerm A]
      if {[$input getNet] ne $tap_net && [llength [$tap_net getITerms]] - 1 >= 8} {
        continue
      }
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $tap_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set arrival [pin_arrival $name/[[[lindex $pins 0] getMTerm] getName]]
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $tap_net $x $y $arrival]
      }
    }
    if {$best eq ""} {
      error "sram clocks: every net of the $root tree near $name is at the fanout limit"
    }
    lassign $best error tap_net x y arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "sram clocks: %s on %s, arrival %.3f ns" $name [$tap_net getName] $arrival]
  }
  estimate_parasitics -placement
}

# SRAM CLOCK TRIM
# Only the routed wires show the delay that the vias of the registers' leaf nets add, which
# the placement estimates leave out.

# The pins' worst distance from the target and their worst slew, with the buffer as it is.
proc sram_trim_error {pins target} {
  set error 0.0
  set slew 0.0
  foreach pin $pins {
    set error [expr {max($error, abs([get_property [get_pins $pin] arrival_max_rise] - $target))}]
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_rise])}]
  }
  return [list $error $slew]
}

# On the routed layout, each SRAM clock buffer takes the size that brings its pins nearest
# the target within the slew limit. Where no size gets within the tolerance and the pins
# are early, a small buffer ahead of it adds delay, so that the driver keeps its slew.
proc trim_sram_clocks {block lead masters max_slew delay_masters tolerance} {
  set target [expr {[register_mean_arrival] - $lead}]
  puts [format "sram trim: registers' mean arrival %.3f ns, SRAM target %.3f ns" [expr {$target + $lead}] $target]

  set buffers {}
  foreach iterm [sram_clock_pins $block] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "sram trim: [[$iterm getInst] getName] has no clock driver"
    }
    dict lappend buffers [[$driver getInst] getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  set changed {}
  dict for {buffer pins} $buffers {
    set cell [get_cells $buffer]
    set original [get_property $cell ref_name]
    unset_dont_touch $cell
    set best ""
    foreach master $masters {
      replace_cell $cell $master
      lassign [sram_trim_error $pins $target] error slew
      if {$slew <= $max_slew && ($best eq "" || $error < [lindex $best 0])} {
        set best [list $error $master ""]
      }
    }

    # DELAY AHEAD
    set early [expr {[get_property [get_pins [lindex $pins 0]] arrival_max_rise] < $target}]
    set delay ""
    if {$best ne "" && [lindex $best 0] > $tolerance} {
      set inst [$block findInst $buffer]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set delay [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins [get_pins $buffer/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${buffer}_delay \
        -net_name ${buffer}_delay]
      set delay_cell [get_cells [get_name $delay]]
      foreach delay_master $delay_masters {
        replace_cell $delay_cell $delay_master
        foreach master $masters {
          replace_cell $cell $master
          lassign [sram_trim_error $pins $target] error slew
          if {$slew <= $max_slew && $error < [lindex $best 0]} {
            set best [list $error $master $delay_master]
          }
        }
      }
      if {[lindex $best 2] eq ""} {
        remove_buffers [get_name $delay]
        set delay ""
      } else {
        replace_cell $delay_cell [lindex $best 2]
        set_dont_touch $delay_cell
        lappend changed [get_name $delay]
      }
    }

    set chosen [expr {$best eq "" ? $original : [lindex $best 1]}]
    replace_cell $cell $chosen
    set_dont_touch $cell
    if {$chosen ne $original || $delay ne ""} {
      lappend changed $buffer
    }
    foreach pin $pins {
      puts [format "sram trim: %s %s -> %s%s, %s at %.3f ns, slew %.3f ns" $buffer $original $chosen \
        [expr {$delay eq "" ? "" : " after a [lindex $best 2]"}] $pin \
        [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] slew_max_rise]]
    }
  }
  return $changed
}
