# RESET NET SPACING
# Reset nets whose coupled noise estimate exceeds the bar are routed again under a rule of
# wider spacing, on the layers given. Each is listed with its figures in the run record of
# release 1.4.
set reset_spacing "*3"
set reset_spaced_nets {
  net17070  Metal4-Metal5
}

create_ndr -name reset_space -spacing $reset_spacing
foreach {name layers} $reset_spaced_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "release 1.4: no reset net $name"
  }
  assign_ndr -ndr reset_space -net $name
  if {$layers ne "-"} {
    set_net_routing -layers $layers $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched $name 1
}
puts "release 1.4: [expr {[llength $reset_spaced_nets] / 2}] reset nets to route again at $reset_spacing spacing"
