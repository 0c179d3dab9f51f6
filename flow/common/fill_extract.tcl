set shapes $::env(FILL_SHAPES)
set spef $::env(FILL_SPEF)

read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# FILL AS GROUND
# Each fill shape becomes a special wire of the ground net. Floating fill couples a wire
# to its neighbours in series, so grounded fill is the larger load and is taken on purpose.
if {$shapes ne "none"} {
  set ground [$block findNet VSS]
  if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    error "fill extraction: no ground net VSS in [$block getName]"
  }
  set wire [odb::dbSWire_create $ground ROUTED]
  set file [open $shapes]
  if {[gets $file] ne "layer\tx1_um\ty1_um\tx2_um\ty2_um"} {
    error "fill extraction: $shapes does not start with its column names"
  }
  set count 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name x1 y1 x2 y2
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
      if {$layers($name) eq "NULL"} {
        error "fill extraction: no layer $name"
      }
    }
    odb::dbSBox_create $wire $layers($name) [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] FILLWIRE
    incr count
  }
  close $file
  if {!$count} {
    error "fill extraction: $shapes holds no shape"
  }
  puts "fill extraction: $count fill shapes on VSS"
}

# CUT RESISTANCES
# The kit's values, as sign-off's extraction sets them on the technology's cut layers. The
# platform's RC file, which the flow's own extraction keeps, gives 2 ohm a cut. Both levels
# take them from the sector's settings.
source flow/sector/settings.tcl
foreach {name ohms} $cut_resistances {
  [$tech findLayer $name] setResistance $ohms
}

# EXTRACTION
# Nominal RC. The corners scale the capacitance as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
puts "fill extraction: wrote $spef"
