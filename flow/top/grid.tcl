# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, upright straps on TopMetal1 and straps across on TopMetal2. There is no
# ring: the chip joins the top on its TopMetal2 straps, which are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $supply_pin_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_pin_layer]

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each of them and join the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [$sram getName] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

# SECTOR GRID
# Each sector's own grid ends in TopMetal1 straps, its supply pins, which the TopMetal2 straps
# cross.
define_pdn_grid -name sector -macro -cells $sector_master -voltage_domains CORE
add_pdn_connect -grid sector -layers [list $strap_layer $supply_pin_layer]

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
