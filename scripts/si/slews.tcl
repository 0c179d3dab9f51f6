# NEIGHBOUR SLEWS
# Each net's sharpest driver edges at the fast corner, on the coupled extraction scaled by
# the fast corner's capacitance factor. Coupling is read as ground here, as in every
# timing session of the flow.
source flow/common/parasitics.tcl

foreach lef $::env(NOISE_LEFS) {
  read_lef $lef
}
foreach lib $::env(NOISE_LIBS) {
  read_liberty $lib
}
read_def $::env(NOISE_DEF)
read_sdc $::env(NOISE_SDC)
set_propagated_clock [all_clocks]

# The mode ports are held by case analysis in functional mode, but they and the nets
# behind them switch in shift, so the case analysis is dropped to give them slews.
foreach port $::env(NOISE_MODE_PORTS) {
  unset_case_analysis [get_ports $port]
}

set fast_spef [file rootname $::env(NOISE_SPEF)]_fast.spef
scaled_spef $::env(NOISE_SPEF) [dict get $corner_capacitance fast] $fast_spef
read_spef $fast_spef

# SLEW TABLE
set out [open $::env(NOISE_SLEWS) w]
puts $out "net\tdriver\trise_ns\tfall_ns"
set count 0
foreach net [get_nets *] {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    puts $out "[get_full_name $net]\t[get_full_name $driver]\t[get_property $driver slew_min_rise]\t[get_property $driver slew_min_fall]"
    incr count
  }
}

# Input ports are found through the database, since asking the timer for the ports of a
# net crashed this version.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port [get_ports [$bterm getName]]
  puts $out "[[$bterm getNet] getName]\t[$bterm getName]\t[get_property $port slew_min_rise]\t[get_property $port slew_min_fall]"
  incr count
}
close $out
file delete $fast_spef
puts "slews: $count drivers written to $::env(NOISE_SLEWS)"
