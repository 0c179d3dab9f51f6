# GRADE
# core_clk's period names the grade: 6.66 ns for 150 MHz and 7.52 ns for 133 MHz, on the
# same layout. Each session names it in CORE_PERIOD (a variable of the sign-off mode, or
# the layout flow's environment), and these constraints stop without it.
if {[info exists ::CORE_PERIOD]} { set core_period $::CORE_PERIOD } else { set core_period $::env(CORE_PERIOD) }

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_clk -period 20 [get_ports ahb_clk]

# MODE
# Functional reset paths: with test_mode free, the views would also carry the scan bypass
# of both reset synchronizers, core_rst_n and ahb_resetn straight to every register's
# reset, which the chip's functional timing cannot case off inside the model. Those
# paths are timed in the top's own shift mode.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LIMITS
# No driving cell: the timing model would add its delay to every arc, the clock ports'
# latency included. Derates, uncertainty and port budgets are left to the chip, and
# scan_en stays free, so that the views keep the arcs of scan shift and of functional mode.
set_max_transition 0.75 [current_design]
