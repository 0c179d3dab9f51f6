# SCAN CHAINS
# Flops are chained by place, and each chain keeps to the flops of one clock. The flops of
# a clock are split by height into one band for each of its chains, and each band into an
# even number of strips that the chain runs through in turn, west and then east, so that
# every chain starts and ends on the same side.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The port or pin at the root of the clock net of a flop, behind buffers and clock gates.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
}

# A chain must not end on a flop whose output already leaves through a port, nor on
# one that may be the first stage of a synchronizer (its output feeds one flop's data
# pin and nothing else), since the scan output port would be a second reader.
proc may_end_chain {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  return [expr {!([llength $loads] == 1 && [[$load getMTerm] getName] eq "D"
    && [[$load getInst] findITerm SCD] ne "NULL")}]
}

# Removes what drove a net that no longer has a reader, back to the first cell that
# still drives something else.
proc remove_dead_logic {net} {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      set input [$pin getNet]
      if {[$pin isInputSignal] && $input ne "NULL"} {
        lappend inputs $input
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

# Connects an input port to a pin, which leaves the net it had.
proc join_input {block port iterm} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  if {[$iterm getNet] ne $net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
      remove_dead_logic $old
    }
  }
}

# Has an output port read the net of a pin, and removes what drove the port before.
proc join_output {block port iterm name} {
  set bterm [$block findBTerm $port]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  set old [$bterm getNet]
  if {$old ne $net} {
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} {
      remove_dead_logic $old
    }
  }
}

# PARTITIONS
# Chains inside a hardened partition are its own. The top only joins its ports to them.
if {[info exists scan_partitions]} {
  set first 0
  foreach name $scan_partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: no partition $name"
    }
    for {set chain 0} {$chain < $scan_partition_chains} {incr chain} {
      set port [expr {$first + $chain}]
      join_input $block "scan_in\[$port\]" [$inst findITerm "scan_in\[$chain\]"]
      join_output $block "scan_out\[$port\]" [$inst findITerm "scan_out\[$chain\]"] "${name}_scan_out\[$chain\]"
      puts "scan: chain $port is chain $chain of $name"
    }
    incr first $scan_partition_chains
  }
}

# FLOPS
set clocks [lsort -unique [dict values $scan_chains]]
foreach clock $clocks {
  set clock_flops($clock) {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni $clocks} {
    error "scan: [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend clock_flops($root) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ORDER
set strips_per_chain 4
foreach clock $clocks {
  set numbers [lsort -integer [dict keys [dict filter $scan_chains value $clock]]]
  set sorted_flops [lsort -real -index 2 $clock_flops($clock)]
  set count [llength $sorted_flops]
  set total [llength $numbers]
  puts "scan: $count flops on $clock in $total chains"
  for {set index 0} {$index < $total} {incr index} {
    set band [lrange $sorted_flops [expr {$index * $count / $total}] [expr {($index + 1) * $count / $total - 1}]]
    set order {}
    for {set strip 0} {$strip < $strips_per_chain} {incr strip} {
      set size [llength $band]
      set part [lrange $band [expr {$strip * $size / $strips_per_chain}] [expr {($strip + 1) * $size / $strips_per_chain - 1}]]
      set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
      foreach flop [lsort -real $direction -index 1 $part] {
        lappend order [lindex $flop 0]
      }
    }

    # The nearest flop that may end the chain is moved to its end.
    set last [expr {[llength $order] - 1}]
    for {set position $last} {$position > 0 && ![may_end_chain [lindex $order $position]]} {incr position -1} {}
    if {$position != $last} {
      set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    }
    set chain_order([lindex $numbers $index]) $order
  }
}

# STITCH
foreach chain [lsort -integer [array names chain_order]] {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: no ports for chain $chain"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $chain_order($chain) {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $q connect $net
    }
  }
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL"} {
    remove_dead_logic $old
  }
  puts "scan: chain $chain has [llength $chain_order($chain)] flops on [dict get $scan_chains $chain],\
    ends at [[lindex $chain_order($chain) end] getName]"
}
