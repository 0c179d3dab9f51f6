# GRADE
# core_clk's period names the grade: 6.66 ns for 150 MHz and 7.52 ns for 133 MHz, on the
# same layout. Each session names it in CORE_PERIOD (a variable of the sign-off mode, or
# the layout flow's environment), and these constraints stop without it.
if {[info exists ::CORE_PERIOD]} { set core_period $::CORE_PERIOD } else { set core_period $::env(CORE_PERIOD) }

# CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# MODE
# Functional reset path: with test_mode free, the view would also carry the scan bypass
# of the reset synchronizer, core_rst_n straight to every register's reset, as a setup of
# about 3.9 ns at the pin, and the top's functional timing cannot case it off inside the
# model. That path is timed in the sector's own shift mode.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LIMITS
# No driving cell: the timing model would add its delay to every arc. Derates and
# uncertainty are left to the top, and scan_en stays free, so that the views keep the
# arcs of scan shift and of functional mode.
set_max_transition 0.75 [current_design]
