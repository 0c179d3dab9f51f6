# CLOCK BALANCE ON THE GLOBAL ROUTES
# The sector clock pins drift apart through global routing and its repairs, and the SRAM
# clock pins come out earlier than planned. An early pin gets one buffer in front of it,
# the one of those tried that brings it closest to its target, measured on the global
# routes. Every buffer is tried and taken out again before the router's incremental mode
# starts, and the chosen ones are then inserted and routed in one round.

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc core_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# A buffer between the net and one input, beside that input.
proc insert_clock_delay {block iterm master name} {
  set net [$iterm getNet]
  set kept [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm connect $output
  [$iterm getInst] setDoNotTouch $kept
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_clock_delay {buffer iterm} {
  set net [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set kept [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $iterm connect $net
  [$iterm getInst] setDoNotTouch $kept
}

proc delay_clock_pin {block iterm probe target masters name} {
  set arrival [late_arrival $probe]
  if {$arrival >= $target} {
    puts [format "clock balance: %s at %.3f ns, target %.3f ns, kept" $probe $arrival $target]
    return ""
  }
  set best [list $arrival ""]
  foreach master $masters {
    set buffer [insert_clock_delay $block $iterm $master $name]
    estimate_parasitics -global_routing
    set trial [late_arrival $probe]
    remove_clock_delay $buffer $iterm
    if {abs($trial - $target) < abs([lindex $best 0] - $target)} {
      set best [list $trial $master]
    }
  }
  lassign $best final master
  puts [format "clock balance: %s from %.3f to %.3f ns (%s), target %.3f ns" $probe $arrival $final \
    [expr {$master eq "" ? "no buffer" : $master}] $target]
  return $master
}

# Returns the chosen buffers as instance, input pin, master and name.
proc balance_clock_pins {block sector_master sram_lead masters} {
  estimate_parasitics -global_routing
  set chosen {}

  # Sector pins, to the latest of them.
  set sectors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sector_master} {
      lappend sectors $inst
    }
  }
  set target 0.0
  foreach inst $sectors {
    set target [expr {max($target, [late_arrival [$inst getName]/core_clk])}]
  }
  set tolerance 0.01
  foreach inst $sectors {
    set pin [$inst getName]/core_clk
    set name "clock_delay_[$inst getName]"
    set master [delay_clock_pin $block [$inst findITerm core_clk] $pin [expr {$target - $tolerance}] $masters $name]
    if {$master ne ""} {
      lappend chosen [list $inst core_clk $master $name]
    }
  }

  # SRAM pins, to the top registers' mean less the lead, each ahead of its own buffer.
  set mean [core_register_mean]
  set target [expr {$mean - $sram_lead}]
  puts [format "clock balance: core_clk registers' mean %.3f ns, SRAM target %.3f ns" $mean $target]
  foreach inst [$block getInsts] {
    if {![string match sram_clock_* [$inst getName]]} {
      continue
    }
    set probe ""
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set probe "[[$load getInst] getName]/[[$load getMTerm] getName]"
        break
      }
    }
    set name "clock_delay_[$inst getName]"
    set master [delay_clock_pin $block [$inst findITerm A] $probe $target $masters $name]
    if {$master ne ""} {
      lappend chosen [list $inst A $master $name]
    }
  }
  return $chosen
}

proc insert_clock_delays {block chosen} {
  foreach choice $chosen {
    lassign $choice inst pin master name
    insert_clock_delay $block [$inst findITerm $pin] $master $name
    set_dont_touch [get_cells $name]
  }
}
