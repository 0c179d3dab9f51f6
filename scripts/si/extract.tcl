# COUPLED EXTRACTION
# OpenRCX with the platform's rules and the kit's cut resistances, as sign-off extracts,
# with the coupling capacitors written out and the threshold below which they go to
# ground given by the caller.
foreach lef $::env(NOISE_LEFS) {
  read_lef $lef
}
read_def $::env(NOISE_DEF)

foreach {layer ohms} $::env(NOISE_CUTS) {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "extract: no layer $layer"
  }
  $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(NOISE_RULES) -coupling_threshold $::env(NOISE_COUPLING_THRESHOLD)
write_spef $::env(NOISE_SPEF)
puts "extract: wrote $::env(NOISE_SPEF)"
