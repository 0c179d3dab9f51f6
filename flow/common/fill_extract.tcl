set shapes $::env(FILL_SHAPES)
set spef $::env(FILL_SPEF)

read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# FILL AS GROUND
# Each fill shape becomes a special wire of the ground net. Floating fill couples a wire
# to its neighbours in series, so grounded fill is the larger load and is taken on purpose.
set count 0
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

# DEF FOR EXTRACTION
# The extraction sees only what the DEF carries, so every fill shape added above must be
# found in it as a FILLWIRE segment of VSS, and none without fill.
set base [file rootname $spef]_extract
write_def $base.def
set written 0
set file [open $base.def]
while {[gets $file line] >= 0} {
  if {[string first "SHAPE FILLWIRE" $line] >= 0} {
    incr written
  }
}
close $file
if {$written != $count} {
  error "fill extraction: $base.def carries $written fill shapes, where $count were added"
}
puts "fill extraction: $base.def carries $written fill shapes"

# SIGN-OFF'S EXTRACTION
# OpenRCX in a session of OpenROAD, as every routed stage of the flow extracts, with the
# kit's cut resistances from the level's settings.
source flow/[dict get {tas_sector sector tas_top top} [$block getName]]/settings.tcl
source flow/common/parasitics.tcl
file delete -force $spef
set ::env(EXTRACT_LEFS) $::env(FILL_LEFS)
set ::env(EXTRACT_DEF) $base.def
set ::env(EXTRACT_CUTS) $cut_resistances
set ::env(EXTRACT_SPEF) $spef
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
if {[catch {exec openroad -exit -no_splash -threads $threads flow/common/extract.tcl >& $base.log} message]} {
  error "fill extraction: the extraction of $base.def failed, see $base.log: $message"
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "fill extraction: the extraction of $base.def wrote no $spef"
}
file delete $base.def
puts "fill extraction: wrote $spef"

# CORNERS
foreach corner {slow fast} {
  scaled_spef $spef [dict get $corner_capacitance $corner] [corner_spef $spef $corner]
  puts "fill extraction: wrote [corner_spef $spef $corner], capacitance x [dict get $corner_capacitance $corner]"
}
