# GATE TREE ROOTS
# The tree builder roots every tree of a level in one cell, the level's root buffer. A tree
# behind a clock gate is small, so its root is cut down to the smallest buffer that keeps
# the slew at its loads under the limit and keeps its registers inside the window that the
# level's registers spanned before. Arrivals and slews are the slow corner's.

# Register clock pins under a net, through the buffers of the tree.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
          set output [$inst findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } else {
          lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc arrival_span {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The worst slew at the root's loads.
proc root_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_rise])}]
  }
  return $slew
}

proc shrink_gate_roots {block masters max_slew} {
  estimate_parasitics -placement

  # The window of each clock's registers.
  set clock_of {}
  set windows {}
  foreach clock [all_clocks] {
    set registers {}
    foreach pin [all_registers -clock [get_full_name $clock] -clock_pins -edge_triggered] {
      set instance [get_property $pin instance]
      if {![get_property $instance is_macro] && ![string match *gcp* [get_property $instance ref_name]]} {
        lappend registers $pin
        dict set clock_of [get_full_name $pin] [get_full_name $clock]
      }
    }
    set span [arrival_span $registers]
    if {[llength $span]} {
      dict set windows [get_full_name $clock] [list $registers {*}$span]
      puts [format "gate roots: %s registers %.3f to %.3f ns" [get_full_name $clock] {*}$span]
    }
  }

  set roots {}
  foreach inst [$block getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match clkbuf_0_* [$load getName]]} {
        lappend roots $load
      }
    }
  }

  set shrunk 0
  foreach root $roots {
    set name [$root getName]
    set original [[$root getMaster] getName]
    set sinks [tree_sinks [[$root findITerm X] getNet]]
    if {[llength $sinks] == 0 || ![dict exists $clock_of [get_full_name [lindex $sinks 0]]]} {
      continue
    }
    lassign [dict get $windows [dict get $clock_of [get_full_name [lindex $sinks 0]]]] registers low high
    set kept $original
    foreach master $masters {
      if {$master eq $original} {
        break
      }
      replace_cell $name $master
      estimate_parasitics -placement
      set span [arrival_span $sinks]
      if {[llength $span] && [root_slew $root] <= $max_slew && [lindex $span 0] >= $low && [lindex $span 1] <= $high} {
        set kept $master
        break
      }
    }
    if {$kept ne [[$root getMaster] getName]} {
      replace_cell $name $kept
    }
    if {$kept ne $original} {
      incr shrunk
    }
    puts [format "gate roots: %s %s -> %s, %d registers" $name $original $kept [llength $sinks]]
  }
  estimate_parasitics -placement
  dict for {clock window} $windows {
    puts [format "gate roots: %s registers %.3f to %.3f ns after" $clock {*}[arrival_span [lindex $window 0]]]
  }
  puts "gate roots: $shrunk of [llength $roots] roots shrunk"
}
