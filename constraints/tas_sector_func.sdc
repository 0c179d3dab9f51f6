# GRADE
# core_clk's period names the grade: 6.66 ns for 150 MHz and 7.52 ns for 133 MHz, on the
# same layout. Each session names it in CORE_PERIOD (a variable of the sign-off mode, or
# the layout flow's environment), and these constraints stop without it.
if {[info exists ::CORE_PERIOD]} { set core_period $::CORE_PERIOD } else { set core_period $::env(CORE_PERIOD) }

# CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode: the scan enables of the flops and clock gates are held off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every register takes its reset from the local synchronizer.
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
set outside [at_mean_arrival core_clk]

# hit links, from the chip pins through the west strip
set hit_inputs [get_ports {hit_data* hit_valid*}]
set_input_delay {*}$outside -min 0.0 $hit_inputs
set_input_delay {*}$outside -max 3.5 $hit_inputs
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready*]
set_output_delay {*}$outside -max 3.5 [get_ports hit_ready*]

# window broadcast, from the channel registers
set_input_delay {*}$outside -min 0.0 [get_ports win_*]
set_input_delay {*}$outside -max 2.5 [get_ports win_*]

# close reports and time front, to the channel registers
set_output_delay {*}$outside -min 0.0 [get_ports {close_* front_*}]
set_output_delay {*}$outside -max 2.5 [get_ports {close_* front_*}]

# list reads, to and from the channel's read multiplexers
set read_inputs [get_ports {rd_valid rd_slot* rd_beat*}]
set read_outputs [get_ports {rd_data* rd_data_valid}]
set_input_delay {*}$outside -min 0.0 $read_inputs
set_input_delay {*}$outside -max 2.5 $read_inputs
set_output_delay {*}$outside -min 0.0 $read_outputs
set_output_delay {*}$outside -max 2.5 $read_outputs

# configuration and events, to and from the register block in the east column
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]
set_input_delay {*}$outside -max 3.5 [get_ports cfg_*]
set_output_delay {*}$outside -min 0.0 [get_ports evt_*]
set_output_delay {*}$outside -max 3.5 [get_ports evt_*]

# reset and test, from the south pins of the chip up the channel
set test_inputs [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max 4.5 $test_inputs
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max 4.5 [get_ports scan_out*]
