set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
source $::env(FLAT_INPUTS)

proc write_tsv {path header rows} {
  if {![llength $rows]} {
    error "nothing to write to $path"
  }
  set file [open $path w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

# The number that a report prints after its label.
proc report_figure {command label} {
  with_output_to_variable text $command
  if {![regexp "$label (\[-+0-9.eE\]+)" $text -> value]} {
    error "no figure after '$label' in: $text"
  }
  return $value
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The sector's routed netlist defines the module that the top instantiates four times.
read_verilog $netlist(tas_sector)
read_verilog $netlist(tas_top)
link_design tas_top
set sectors [lsort [lmap cell [get_cells -filter "ref_name == tas_sector" *] { get_full_name $cell }]]
if {$sectors ne {u_sector0 u_sector1 u_sector2 u_sector3}} {
  error "sector instances found: $sectors"
}

# PARASITICS
read_spef $parasitics(tas_top,$corner)
foreach sector $sectors {
  read_spef -path $sector $parasitics(tas_sector,$corner)
}

# CONSTRAINTS
# Set before the constraints are read, so that the port budgets count from the mean
# arrival at the registers of both levels on the built trees.
set ::clock_tree_built 1
read_sdc constraints/tas_top_$mode.sdc
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks core_clk] period]

# ANNOTATION
# The SRAMs' write-port read data are left open, so a driver without parasitics counts
# only when something loads it.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set list none
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set list partial
  } elseif {[string trim $line] ne "" && $list ne "none"} {
    lappend $list [string trim $line]
  }
}
set loaded {}
foreach name $unannotated {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -filter "direction == input" -of_objects $net]]} {
    lappend loaded $name
  }
}
set file [open $out/annotation.txt w]
puts $file $annotation
close $file

# SLACK
set setup_wns [report_figure {report_worst_slack -max -digits 4} {worst slack max}]
set setup_tns [report_figure {report_tns -max -digits 4} {tns max}]
set hold_wns [report_figure {report_worst_slack -min -digits 4} {worst slack min}]
set hold_tns [report_figure {report_tns -min -digits 4} {tns min}]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $out/hold.rpt

# BOUNDARY PATHS
# Each group is found through the sector pins, or from the SRAMs whose reads cross the
# boundary one register later.
set groups {
  window_broadcast   through {win_*}
  list_read_request  through {rd_valid rd_slot* rd_beat*}
  list_read_data     through {rd_data*}
  close_report       through {close_*}
  merge_front        through {front_*}
  configuration      through {cfg_*}
  link_events        through {evt_*}
  hit_input          through {hit_data* hit_valid*}
  hit_ready          through {hit_ready*}
  reset_and_test     through {core_rst_n scan_en test_mode scan_in*}
  scan_out           through {scan_out*}
  store_read         from    {u_photon_store.*}
}
set rows {}
file delete $out/boundary.rpt
foreach {group kind patterns} $groups {
  foreach delay {max min} {
    set worst {}
    foreach sector $sectors {
      if {$kind eq "through"} {
        set objects [get_pins -quiet [lmap pattern $patterns { string cat $sector / $pattern }]]
      } else {
        set objects [get_cells -quiet -filter "is_memory == 1" [lmap pattern $patterns { string cat $sector / $pattern }]]
      }
      if {![llength $objects]} {
        error "no pins or SRAMs in $sector for $group"
      }
      set ends [find_timing_paths -$kind $objects -path_delay $delay -sort_by_slack]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      lappend rows [list $group $sector [dict get {max setup min hold} $delay] [format %.4f $slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $objects]
      }
    }
    if {$worst ne ""} {
      report_checks -$kind [lindex $worst 1] -path_delay $delay -format full_clock_expanded -fields {slew cap} \
        -digits 3 >> $out/boundary.rpt
    }
  }
}

# Reads of the top's track buffer, which feed the window broadcast.
set track_buffer [get_cells -filter "is_memory == 1" u_track_buffer*]
foreach delay {max min} {
  set end [lindex [find_timing_paths -from $track_buffer -path_delay $delay -sort_by_slack] 0]
  if {$end eq ""} {
    error "no path from the track buffer's SRAMs"
  }
  lappend rows [list track_buffer_read top [dict get {max setup min hold} $delay] \
    [format %.4f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
  report_checks -from $track_buffer -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 3 \
    >> $out/boundary.rpt
}
write_tsv $out/boundary.tsv {group level check slack_ns startpoint endpoint} $rows

# CLOCKS
if {$mode eq "func"} {
  source scripts/flat/clocks.tcl
}

# SUMMARY
write_tsv $out/summary.tsv {item value} [list \
  [list mode $mode] [list corner $corner] [list core_period_ns $core_period] \
  [list setup_wns_ns $setup_wns] [list setup_tns_ns $setup_tns] [list setup_failing_endpoints $setup_failing] \
  [list hold_wns_ns $hold_wns] [list hold_tns_ns $hold_tns] [list hold_failing_endpoints $hold_failing] \
  [list unannotated_drivers [llength $unannotated]] [list unannotated_loaded_drivers [llength $loaded]] \
  [list partially_annotated_drivers [llength $partial]] [list clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]] \
  [list sectors [llength $sectors]]]
