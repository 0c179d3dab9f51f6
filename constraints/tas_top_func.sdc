# GRADE
# core_clk's period names the grade: 6.66 ns for 150 MHz and 7.52 ns for 133 MHz, on the
# same layout. Each session names it in CORE_PERIOD (a variable of the sign-off mode, or
# the layout flow's environment), and these constraints stop without it.
if {[info exists ::CORE_PERIOD]} { set core_period $::CORE_PERIOD } else { set core_period $::env(CORE_PERIOD) }

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_clk -period 20 [get_ports ahb_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK CROSSINGS
# ahb_clk and core_clk are asynchronous. Every path between them ends in a synchronizer or
# in data that a request/acknowledge handshake holds still, so each crossing is bounded to
# one core_clk period from the launching register, and its hold check does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Asynchronous crossing: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Asynchronous crossing, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Asynchronous crossing: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# MODE
# Functional mode: the scan enables of the flops and clock gates are held off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every register takes its reset from its domain's synchronizer.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_clk]

# hit links, west edge
set hit_inputs [get_ports {hit_data* hit_valid*}]
set_input_delay {*}$core -min 0.0 $hit_inputs
set_input_delay {*}$core -max 3.0 $hit_inputs
set_output_delay {*}$core -min 0.0 [get_ports hit_ready*]
set_output_delay {*}$core -max 3.0 [get_ports hit_ready*]

# track input, inner edges of the notch
set_input_delay {*}$core -min 0.0 [get_ports {trk_data* trk_valid}]
set_input_delay {*}$core -max 3.4 [get_ports {trk_data* trk_valid}]
set_output_delay {*}$core -min 0.0 [get_ports trk_ready]
set_output_delay {*}$core -max 3.4 [get_ports trk_ready]

# photon output, south edge
set_output_delay {*}$core -min 0.0 [get_ports {pho_data* pho_valid pho_last}]
set_output_delay {*}$core -max 3.8 [get_ports {pho_data* pho_valid pho_last}]
set_input_delay {*}$core -min 0.0 [get_ports pho_ready]
set_input_delay {*}$core -max 3.8 [get_ports pho_ready]

# register port, south edge, on its own clock
set ahb_inputs [get_ports {ahb_resetn ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}]
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_input_delay {*}$ahb -max 10.0 $ahb_inputs
set_output_delay {*}$ahb -min 0.0 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set_output_delay {*}$ahb -max 10.0 [get_ports {ahb_readyout ahb_resp ahb_rdata*}]

# reset and test, south edge; chains 0 to 19 run on core_clk and chain 20 on ahb_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat [get_ports {core_rst_n scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$core -max 3.0 $test_inputs
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$core -max 3.0 $core_scan_out
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[20]}]
set_input_delay {*}$ahb -max 3.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[20]}]
set_output_delay {*}$ahb -max 3.0 [get_ports {scan_out[20]}]
