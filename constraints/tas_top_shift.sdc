# GRADE
# core_clk's period names the grade: 6.66 ns for 150 MHz and 7.52 ns for 133 MHz, on the
# same layout. Each session names it in CORE_PERIOD (a variable of the sign-off mode, or
# the layout flow's environment), and these constraints stop without it.
if {[info exists ::CORE_PERIOD]} { set core_period $::CORE_PERIOD } else { set core_period $::env(CORE_PERIOD) }

# CLOCKS
# Both clock pins carry the tester clock of scan shift.
create_clock -name core_clk -period 40 [get_ports core_clk]
create_clock -name ahb_clk -period 40 [get_ports ahb_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK CROSSINGS
# The two trees are built apart and no chain crosses between them, so the functional
# crossings keep the bound and the missing hold relation that they have in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Crossing between separately built trees: no hold relation.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Crossing between separately built trees, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Crossing between separately built trees: no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so the reset pins reach the registers directly.
set_case_analysis 1 [get_ports test_mode]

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

# register port and the ahb_clk scan chain
set ahb_inputs [get_ports {ahb_resetn ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready scan_in[20]}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata* scan_out[20]}]
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_input_delay {*}$ahb -max 10.0 $ahb_inputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs
set_output_delay {*}$ahb -max 10.0 $ahb_outputs

# hit links, track input, photon output, reset and test, and the core_clk scan chains
set core_inputs [get_ports {hit_data* hit_valid* trk_data* trk_valid pho_ready core_rst_n scan_en test_mode}]
set core_outputs [get_ports {hit_ready* trk_ready pho_data* pho_valid pho_last}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max 10.0 $core_inputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max 10.0 $core_outputs
