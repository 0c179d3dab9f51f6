set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(CHECK_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster tas_top]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "read views: $::env(CHECK_LEF) holds no tas_top"
}
set lef_pins [lsort [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]

# TIMING VIEW
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_LIB)
set cell [get_lib_cells */tas_top]
if {[llength $cell] != 1} {
  error "read views: $::env(CHECK_LIB) holds no tas_top"
}
set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]

# The abstract and the timing view must name the same pins.
set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
if {[llength $only_lef] || [llength $only_lib]} {
  set differences {}
  if {[llength $only_lef]} {
    lappend differences "only in the abstract: [lrange $only_lef 0 9]"
  }
  if {[llength $only_lib]} {
    lappend differences "only in the timing view: [lrange $only_lib 0 9]"
  }
  error "read views: pins [join $differences {, }]"
}

# WRAPPER
# core_clk runs at the grade's period, which CORE_PERIOD names as it does to the constraints.
set core_period $::env(CORE_PERIOD)
read_verilog $::env(CHECK_WRAPPER)
link_design tas_top_wrapper
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_clk -period 20 [get_ports ahb_clk]

# CLOCK BALANCE
# The view's setup and hold at each port count from the clock at the top's pin, while
# the top's registers see it after the stated latency. The chip's tree balances its own
# registers to that latency, so the wrapper's registers are given the midpoint of the
# stated minimum and maximum, at the smallest input slew.
set text [read [open $::env(CHECK_LIB)]]
set latency {}
foreach clock {core_clk ahb_clk} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "read views: no $clock pin in $::env(CHECK_LIB)"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  set bounds {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string cat "timing_type : $kind;" {\s*cell_rise\(\w+\)\s*.\s*values\("([-0-9.eE]+)}]
    if {![regexp $pattern $block -> value]} {
      error "read views: $::env(CHECK_LIB) states no $kind at $clock"
    }
    lappend bounds $value
  }
  dict set latency $clock $bounds
  set_clock_latency [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}] \
    [all_registers -clock $clock -clock_pins] -clock $clock
}

# PATHS THROUGH THE TOP
# Each registered port must be timed from or to a wrapper register on its own clock, with
# the latency that the view states at the top's clock pin.
set ports {
  pho_ready    r_pho_ready/CLK     u_top/pho_ready
  trk_valid    r_trk_valid/CLK     u_top/trk_valid
  hit_valid    r_hit_valid/CLK     {u_top/hit_valid[0]}
  ahb_sel      r_ahb_sel/CLK       u_top/ahb_sel
  pho_valid    u_top/pho_valid     r_pho_valid/D
  trk_ready    u_top/trk_ready     r_trk_ready/D
  hit_ready    {u_top/hit_ready[0]} r_hit_ready/D
  ahb_readyout u_top/ahb_readyout  r_ahb_readyout/D
}
set rows {}
set failed {}
foreach {port from to} $ports {
  set through [expr {[string match u_top/* $from] ? $from : $to}]
  set row [list $port]
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $through] -to [get_pins $to] -path_delay $delay]
    if {![llength $paths]} {
      error "read views: no [dict get {max setup min hold} $delay] path through $through"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "" } {
      error "read views: the path through $through is not constrained"
    }
    if {$slack < 0} {
      lappend failed "$port [dict get {max setup min hold} $delay]"
    }
    lappend row [format %.3f $slack]
  }
  lappend rows $row
}

# SUMMARY
set summary [open $out/summary_$corner.txt w]
puts $summary "corner $corner, core_clk period $core_period ns, abstract $::env(CHECK_LEF),\
  timing view $::env(CHECK_LIB)"
puts $summary "[llength $lef_pins] signal pins in both views"
dict for {clock bounds} $latency {
  puts $summary [format "%-8s latency %.3f to %.3f ns stated, wrapper registers at %.3f ns" $clock {*}$bounds \
    [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}]]
}
puts $summary [format "%-14s %10s %10s" port "setup (ns)" "hold (ns)"]
foreach row $rows {
  puts $summary [format "%-14s %10s %10s" {*}$row]
}
puts $summary "READ VIEWS [expr {[llength $failed] ? "FAIL: [join $failed {, }]" : "PASS"}] at $corner"
close $summary
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells u_top]] -group_path_count 4 \
  -format full_clock_expanded > $out/paths_$corner.rpt
if {[llength $failed]} {
  error "read views: negative slack at $corner: [join $failed {, }]"
}
