# TIED PINS
# Timing-driven placement strings buffers and inverters behind tie cells as if their nets
# switched, and the repairs then take those nets for constants with no slew, while
# sign-off times the slew of every net. Each pin that a tie cell holds, through any such
# chain, gets a tie cell of its own beside it, and the chains go. A tie cell that drives a
# dont_touch cell (a spare) is left as it is, since the pins of such a cell cannot be
# disconnected.
proc drives_dont_touch {tie} {
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[[$load getInst] isDoNotTouch]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc untangle_ties {block} {
  set db [ord::get_db]
  set tie_masters [list [$db findMaster sg13g2_tielo] [$db findMaster sg13g2_tiehi]]
  set tie_pins {L_LO L_HI}

  set roots {}
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $name] && [drives_dont_touch $inst]} {
      incr kept
      continue
    }
    if {$name eq "sg13g2_tiehi"} {
      lappend roots [list $inst 1]
    } elseif {$name eq "sg13g2_tielo"} {
      lappend roots [list $inst 0]
    }
  }

  set loads {}
  set ports {}
  set removed {}
  foreach root $roots {
    lassign $root inst value
    lappend removed $inst
    set pending [list [list [[$inst findITerm [lindex $tie_pins $value]] getNet] $value]]
    while {[llength $pending]} {
      lassign [lindex $pending end] net value
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend ports [list $bterm $value]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend removed $load
          lappend pending [list [[$load findITerm X] getNet] $value]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend removed $load
          lappend pending [list [[$load findITerm Y] getNet] [expr {!$value}]]
        } else {
          lappend loads [list $iterm $value]
        }
      }
    }
  }

  # Old chains out first, then a tie cell at every load.
  set nets {}
  foreach inst $removed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach iterm [concat [lmap load $loads {lindex $load 0}]] {
    $iterm disconnect
  }
  foreach port $ports {
    [lindex $port 0] disconnect
  }
  foreach inst [lsort -unique $removed] {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set count 0
  foreach load [concat $loads $ports] {
    lassign $load term value
    set tie [odb::dbInst_create $block [lindex $tie_masters $value] "tie_$count"]
    set net [odb::dbNet_create $block "tie_${count}_net"]
    [$tie findITerm [lindex $tie_pins $value]] connect $net
    $term connect $net
    if {[string match *dbBTerm* $term]} {
      set box [[lindex [$term getBPins] 0] getBBox]
      $tie setLocation [$box xMin] [$box yMin]
    } else {
      lassign [[$term getInst] getLocation] x y
      $tie setLocation $x $y
    }
    $tie setPlacementStatus PLACED
    incr count
  }
  puts "ties: [llength $roots] tie cells and [expr {[llength [lsort -unique $removed]] - [llength $roots]}] buffers\
    and inverters behind them replaced by $count tie cells, one for each tied pin, $kept tie cells of\
    dont_touch cells kept"
}
