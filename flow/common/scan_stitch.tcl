# SCAN CHAINS
# Flops are chained by place. The flops are split by height into one band for each
# chain, and each band into an even number of strips that the chain runs through in
# turn, west and then east, so that every chain starts and ends at the east edge.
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

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ne $scan_clock} {
    error "scan: [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
puts "scan: $count flops on $scan_clock in $scan_chains chains"

# ORDER
set strips_per_chain 4
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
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
  for {set index $last} {$index > 0 && ![may_end_chain [lindex $order $index]]} {incr index -1} {}
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  lappend chains $order
}

# STITCH
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop [lindex $chains $chain] {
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
  puts "scan: chain $chain has [llength [lindex $chains $chain]] flops, ends at [[lindex $chains $chain end] getName]"
}
