source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/read.tcl
set out $::env(RESULTS)
set start [clock seconds]

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/tas_top_func.sdc
source flow/common/setup.tcl
set block [ord::get_db_block]
file mkdir $out/eco $out/reports

# ID
# 0x7A50_0102 becomes 0x7A50_0104. The ID select (_01483_) leaves bit 1's read gate, which
# takes the nearest spare's tie-low net in its place, and a spare mux passes the select
# into bit 2 ahead of its output buffer. No cell is added, removed, moved or resized.
set edits {
  _14671_       C1   tie_spare_inv_1_net
  spare_mux2_0  S    _01483_
  spare_mux2_0  A1   _01483_
  spare_mux2_0  A0   net6260
  spare_mux2_0  X    eco_id_rdata2
  output11887   A    eco_id_rdata2
}

global_route -start_incremental
set touched [dict create]
set created {}
foreach {inst_name pin_name net_name} $edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "release 1.4: no instance $inst_name"
  }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "release 1.4: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "release 1.4: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  dict set touched $net_name 1
}

# Each touched net keeps exactly one driver. The spare mux's old tie net keeps its tie cell
# without a load, so that no cell is removed.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "release 1.4: net $name has $drivers drivers"
  }
}
puts "release 1.4: [expr {[llength $edits] / 3}] pins moved, [llength $created] nets created,\
  [dict size $touched] nets to route for the ID"

# RESET NETS
source flow/top/reset_spacing.tcl

global_route -end_incremental

# ROUTE
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -droute_end_iter 64 \
  -output_drc $out/reports/eco_drc.rpt
check_antennas -report_file $out/reports/eco_antennas.txt
global_connect
check_placement

# SAVE
write_db $out/eco/final.odb
write_def $out/eco/final.def
write_verilog $out/eco/final.v
set report [open $out/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
puts "release 1.4: [expr {[clock seconds] - $start}] s"
