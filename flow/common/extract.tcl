# SIGN-OFF'S EXTRACTION
# A routed layout, written as DEF by a layout session, extracted as sign-off extracts it:
# OpenRCX with the platform's rules and the kit's cut resistances, at nominal RC. The
# router's own extractor gave the top's clock trunk 20 to 25% more capacitance than this
# with the same rules, which put the top's registers 0.12 ns late.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "extract: no layer $layer"
  }
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
