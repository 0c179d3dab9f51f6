# CLOCK
create_clock -name core_clk -period 7.52 [get_ports core_clk]

# DRIVERS AND LIMITS
# No driving cell: the timing model would add its delay to every arc. Derates and
# uncertainty are left to the top, and scan_en and test_mode stay free, so that the views
# keep the arcs of both modes.
set_max_transition 0.75 [current_design]
