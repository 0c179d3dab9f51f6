# RESET NETS
# Every net from a reset port or synchronizer through buffers and inverters into a set or
# reset pin, traced back from the receiving pins as the reset-noise check finds its
# victims. Nets behind a tie cell (resets held off, spare flops) are left out.

proc reset_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_nets {block receivers} {
  set pending {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach pattern $receivers {
        if {[string match $pattern $master/[[$iterm getMTerm] getName]]} {
          lappend pending $net
          break
        }
      }
    }
  }

  set nets [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set driver [reset_driver $net]
    if {$driver eq ""} {
      dict set nets [$net getName] $net
      continue
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
    }]
    if {![llength $inputs]} {
      continue
    }
    dict set nets [$net getName] $net
    if {[llength $inputs] == 1 && [reset_repeater $inst]} {
      lappend pending [[lindex $inputs 0] getNet]
    }
  }
  return [dict values $nets]
}

# Half-perimeter of the box around a net's pins, in um.
proc reset_net_span {block net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / [$block getDefUnits]}]
}

# RULES
# Each rule with its spacing by layer (um) and the least pin span (um) of the nets that take
# it, widest first. The spacings are those of the tracks: reset_space leaves one free track
# on each side, and reset_space_long two on Metal2 and Metal4 and three on Metal3 and Metal5.
# Nets that already carry a rule keep it, so the call can be repeated after repairs to
# catch the nets of new repeaters.
set reset_rules {
  reset_space_long {Metal2 1.24 Metal3 1.48 Metal4 1.24 Metal5 1.48} 300.0
  reset_space      {Metal2 0.76 Metal3 0.64 Metal4 0.76 Metal5 0.64} 0.0
}

proc create_reset_rules {} {
  foreach {rule spacing span} $::reset_rules {
    create_ndr -name $rule -spacing $spacing
  }
}

proc rule_reset_nets {block receivers} {
  foreach {rule spacing span} $::reset_rules {
    set count($rule) 0
    set length($rule) 0.0
  }
  set kept 0
  set nets [reset_nets $block $receivers]
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr kept
      continue
    }
    set net_span [reset_net_span $block $net]
    foreach {rule spacing span} $::reset_rules {
      if {$net_span >= $span} {
        assign_ndr -ndr $rule -net [$net getName]
        incr count($rule)
        set length($rule) [expr {$length($rule) + $net_span}]
        break
      }
    }
  }
  set given [lmap {rule spacing span} $::reset_rules {
    format "%d under %s (%.0f um of pin span)" $count($rule) $rule $length($rule)
  }]
  puts "reset rules: [llength $nets] reset nets, $kept with their rule already, [join $given {, }]"
}

# TAPERED NETS
# Wire of a ruled net that the router wrote under the default rule (taper), and the rest,
# in database units.
proc taper_length {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ruled 0
  set length(0) 0
  set length(1) 0
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set ruled 0
      set last ""
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        incr length($ruled) [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [list $length(0) $length(1)]
}

# Ruled reset nets with more than half of their wire, and over 10 um, written as taper.
proc tapered_reset_nets {block receivers} {
  set least [expr {10 * [$block getDefUnits]}]
  set names {}
  foreach net [reset_nets $block $receivers] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [taper_length $net] taper ruled
    if {$taper > $ruled && $taper > $least} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The router writes the odd reset net almost whole as taper, which keeps only the default
# spacing, and mostly keeps the rule when that net is routed again on its own.
proc reroute_tapered_reset_nets {block receivers drc_report} {
  global min_signal_layer max_signal_layer
  set names [tapered_reset_nets $block $receivers]
  if {![llength $names]} {
    puts "reset rules: no reset net written mostly as taper"
    return
  }
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -droute_end_iter 64 -verbose 1
  set left [tapered_reset_nets $block $receivers]
  puts "reset rules: [llength $names] reset nets written mostly as taper routed again ($names),\
    [llength $left] still so ($left)"
}
