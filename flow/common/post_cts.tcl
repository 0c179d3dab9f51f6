# BUDGETS ON THE TREE
# The port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# REPAIR
# Delay cells are free from here on, for hold.
unset_dont_use sg13g2_dlygate*
# Design rules are repaired with the mode ports free. Under case analysis the repair
# takes the nets of scan_en and test_mode for constants and leaves them unbuffered,
# while sign-off checks their slew in every mode.
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $mode_ports]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
