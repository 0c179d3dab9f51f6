# PARASITICS
# The platform's wire values, with the kit's cut resistances and sign-off's corner factors.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/parasitics.tcl
set_kit_rc

# CELLS
# Scan flops, latches and clock gates come only from the netlist and the scan swap, and
# delay cells are left for hold repair after the clock tree.
set_dont_use {
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# TOOL OPTIONS
# Options that only the tool in use takes come from its own hooks.
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
} else {
  proc tool_options {step} {
    return {}
  }
}
