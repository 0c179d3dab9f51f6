# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/reports
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that the sign-off RTL
# check and the equivalence checker can pair them by name.
set_design_rules -same_polarity -block
set_register_policy keep
set_keep_registers

# SOURCES
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
  foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort high -stages $out/stages -removed $out/reports/removed.txt

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 10 > $out/reports/paths.txt
write_register_record $out/reports/registers.tsv

write_netlist $out/$top.v
