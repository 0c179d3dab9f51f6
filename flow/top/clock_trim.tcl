# CLOCK TRIM ON THE ROUTED TOP
# Global routing balances the sector clock pins with whole buffers, whose delay at the slow
# corner (about 0.1 ns) is coarser than the spread left between the sectors, and its
# estimate differs from the extracted wires by some tens of ps. Here, on the extracted
# parasitics of the routed top, the buffers that clock nothing but sector pins are resized
# so that every sector pin arrives with the latest one. Only the drive strength changes:
# no buffer is added or removed, and only the resized buffers' nets are routed again.

# Sinks in the fanout cone of an instance's output, through buffers; other cells end it.
proc trim_cone_sinks {inst} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_name $inst]/X]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set load [get_property $pin instance]
    if {[string match sg13g2_buf_* [get_property $load ref_name]]} {
      lappend sinks {*}[trim_cone_sinks $load]
    } else {
      lappend sinks [get_full_name $pin]
    }
  }
  return $sinks
}

# The buffers above a sector pin whose whole cone is sector pins, nearest first.
proc trim_exclusive_chain {pin sector_pins} {
  set chain {}
  set current $pin
  while 1 {
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects [get_pins $current]]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [get_property $driver instance]
    if {![string match sg13g2_buf_* [get_property $inst ref_name]]} {
      break
    }
    set own 1
    foreach sink [trim_cone_sinks $inst] {
      if {[lsearch -exact $sector_pins $sink] < 0} {
        set own 0
      }
    }
    if {!$own} {
      break
    }
    lappend chain [get_full_name $inst]
    set current [get_full_name $inst]/A
  }
  return $chain
}

proc trim_cost {pins target max_slew} {
  set cost 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set slew [get_property [get_pins $pin] slew_max_rise]
    set error [expr {abs($arrival - $target) + ($slew > $max_slew ? 1.0 : 0.0)}]
    set cost [expr {max($cost, $error)}]
  }
  return $cost
}

# Every combination of masters over the buffers, one digit a buffer.
proc trim_search {buffers masters pins target max_slew} {
  set count [llength $masters]
  set total [expr {int(pow($count, [llength $buffers]))}]
  set original {}
  foreach buffer $buffers {
    lappend original [get_property [get_cells $buffer] ref_name]
  }
  set best [list [trim_cost $pins $target $max_slew] $original]
  for {set code 0} {$code < $total} {incr code} {
    set choice {}
    set rest $code
    foreach buffer $buffers {
      set master [lindex $masters [expr {$rest % $count}]]
      set rest [expr {$rest / $count}]
      replace_cell [get_cells $buffer] $master
      lappend choice $master
    }
    set cost [trim_cost $pins $target $max_slew]
    if {$cost < [lindex $best 0]} {
      set best [list $cost $choice]
    }
  }
  foreach buffer $buffers master [lindex $best 1] {
    replace_cell [get_cells $buffer] $master
  }
  return $best
}

# Returns the resized instances.
proc trim_sector_clocks {block sector_master masters tolerance max_slew} {
  set sector_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sector_master} {
      lappend sector_pins [$inst getName]/core_clk
    }
  }
  set target 0.0
  foreach pin $sector_pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set target [expr {max($target, $arrival)}]
    puts [format "clock trim: %s at %.3f ns, slew %.3f ns" $pin $arrival [get_property [get_pins $pin] slew_max_rise]]
  }
  puts [format "clock trim: target %.3f ns, the latest sector pin" $target]

  # Groups of sector pins that share their exclusive buffers.
  set groups {}
  set seen {}
  foreach pin $sector_pins {
    if {[lsearch -exact $seen $pin] >= 0} {
      continue
    }
    set chain [trim_exclusive_chain $pin $sector_pins]
    if {$chain eq ""} {
      puts "clock trim: $pin has no buffer of its own"
      continue
    }
    set pins [lsort -unique [trim_cone_sinks [get_cells [lindex $chain end]]]]
    set buffers {}
    foreach member $pins {
      foreach buffer [trim_exclusive_chain $member $sector_pins] {
        if {[lsearch -exact $buffers $buffer] < 0 && ![[$block findInst $buffer] isDoNotTouch]} {
          lappend buffers $buffer
        }
      }
    }
    lappend seen {*}$pins
    lappend groups [list $pins $buffers]
  }

  set resized {}
  foreach group $groups {
    lassign $group pins buffers
    set late 0
    foreach pin $pins {
      if {[get_property [get_pins $pin] arrival_max_rise] > $target - $tolerance} {
        set late 1
      }
    }
    if {$late} {
      puts "clock trim: [join $pins { }] kept, within $tolerance ns of the target"
      continue
    }
    set before {}
    foreach buffer $buffers {
      lappend before [get_property [get_cells $buffer] ref_name]
    }
    lassign [trim_search $buffers $masters $pins $target $max_slew] cost after
    foreach buffer $buffers old $before new $after {
      puts "clock trim: $buffer $old -> $new"
      if {$old ne $new} {
        lappend resized $buffer
      }
    }
    foreach pin $pins {
      puts [format "clock trim: %s now %.3f ns, slew %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise] \
        [get_property [get_pins $pin] slew_max_rise]]
    }
  }
  return $resized
}
