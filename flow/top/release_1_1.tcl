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

# CHANGES
# Each line moves one pin to a net, which is created if it does not exist. The spares
# leave their tie nets, and no cell is added, removed, moved or resized. A dash for the
# net leaves the pin open: the inverters that a change bypasses keep their input and
# drive nothing.
set edits {
  spare_nand2_1   A        _01492_
  spare_nand2_1   B        _01443_
  spare_nand2_1   Y        eco_id_select_n
  spare_inv_1     A        net17083
  spare_inv_1     Y        eco_read_taken_n
  spare_nor2_1    A        eco_id_select_n
  spare_nor2_1    B        eco_read_taken_n
  spare_nor2_1    Y        eco_id_select
  spare_nor2_0    A        net11699
  spare_nor2_0    B        eco_id_select
  spare_nor2_0    Y        eco_rdata0_n
  spare_inv_3     A        eco_rdata0_n
  spare_inv_3     Y        eco_rdata0
  output11699     A        eco_rdata0

  spare_inv_5     A        _03677_
  spare_inv_5     Y        eco_link_timeout10_d
  {u_registers.u_ahb_slave.link_timeout[10]$_DFFE_PP1P_} D eco_link_timeout10_d
  spare_inv_2     A        _00033_
  spare_inv_2     Y        eco_link_timeout10_n
  _14877_         A1       eco_link_timeout10_n
  _16496_         A        eco_link_timeout10_n
  _25174_         A1       eco_link_timeout10_n

  {u_registers.u_ahb_slave.link_timeout[12]$_DFFE_PP0P_} D _03680_
  _16862_         Y        -
  spare_inv_7     A        {u_registers.u_ahb_slave.link_timeout[12]}
  spare_inv_7     Y        eco_link_timeout12
  _14882_         A2       eco_link_timeout12
  _16861_         B1       eco_link_timeout12
  _25178_         A1       eco_link_timeout12

  {u_registers.u_config_transfer.cfg_link_timeout[10]$_DFF_PP1_} D {u_registers.u_config_transfer.bundle_timeout[10]}
  {sector_link_timeout[10]$_DFF_PP0_} D _00067_
  _24618_         Y        -

  spare_inv_8     A        {u_registers.u_config_transfer.bundle_timeout[12]}
  spare_inv_8     Y        eco_cfg_timeout12_d
  {u_registers.u_config_transfer.cfg_link_timeout[12]$_DFF_PP0_} D eco_cfg_timeout12_d
  spare_inv_9     A        {u_registers.u_config_transfer.cfg_link_timeout[12]}
  spare_inv_9     Y        eco_cfg_timeout12
  {sector_link_timeout[12]$_DFF_PP0_} D eco_cfg_timeout12

  spare_flop_8    CLK      clknet_leaf_195_core_clk
  spare_flop_8    RESET_B  net16530
  spare_flop_8    SCE      net16818
  spare_flop_8    SCD      {u_registers.u_counter_bank.link_select[7]}
  spare_flop_8    Q        {u_registers.u_counter_bank.full_seen}
  {u_registers.u_counter_bank.link_select[6]$_DFF_PP0_} SCD {u_registers.u_counter_bank.full_seen}
  spare_inv_25    A        {u_registers.u_counter_bank.full_seen}
  spare_inv_25    Y        eco_full_seen_n
  spare_nor2_15   A        eco_full_seen_n
  spare_nor2_15   B        {u_registers.u_command_transfer.clear_counters}
  spare_nor2_15   Y        eco_full_seen_kept
  spare_nor2_18   A        {u_track_in.track_level[10]}
  spare_nor2_18   B        eco_full_seen_kept
  spare_nor2_18   Y        eco_full_seen_d_n
  spare_inv_24    A        eco_full_seen_d_n
  spare_inv_24    Y        eco_full_seen_d
  spare_flop_8    D        eco_full_seen_d
  spare_nand2_15  A        _03981_
  spare_nand2_15  B        {u_registers.u_counter_bank.full_seen}
  spare_nand2_15  Y        eco_full_seen_read_n
  spare_inv_6     A        _04511_
  spare_inv_6     Y        eco_holding31_n
  spare_nand2_4   A        eco_holding31_n
  spare_nand2_4   B        eco_full_seen_read_n
  spare_nand2_4   Y        eco_holding31_d
  {u_registers.u_snapshot_transfer.holding[31]$_DFF_P_} D eco_holding31_d
}

global_route -start_incremental
set touched [dict create]
set created {}
foreach {inst_name pin_name net_name} $edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "release 1.1: no instance $inst_name"
  }
  # A spare taken into use is no longer held.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "release 1.1: $inst_name has no pin $pin_name"
  }
  # Held nets (the clock and reset trees) are released for the one connection.
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$net_name eq "-"} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name] && $net_name ne "u_registers.u_counter_bank.full_seen"} {
      error "release 1.1: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set touched $net_name 1
}

# The outputs of the bypassed inverters leave nets with no pin, which are removed. A
# spare's tie cell keeps its net, now without a load, so that the cell stays connected.
set removed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched $name
    lappend removed $name
    continue
  }
  set drivers 0
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "release 1.1: net $name has $drivers drivers"
  }
}
puts "release 1.1: [expr {[llength $edits] / 3}] pins moved, [llength $created] nets created,\
  [llength $removed] removed ([join $removed {, }]), [dict size $touched] nets to route"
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
puts "release 1.1: [expr {[clock seconds] - $start}] s"
