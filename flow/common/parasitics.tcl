# PARASITICS AS SIGN-OFF SEES THEM
# Sign-off extracts the routed layout in OpenROAD with the platform's rules and the kit's
# cut resistances (22 ohm a contact, 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and
# 2.2 ohm on TopVia2), and times the slow corner with the capacitance raised by 12% and
# the fast corner with it lowered by 12%. The platform's RC file gives 2 ohm a cut and one
# set of values for every corner. Every stage therefore estimates with the platform's wire
# values scaled for each corner and the kit's cut resistances, and every extraction is
# made as sign-off's (flow/common/extract.tcl), written at nominal RC and read back scaled
# for each corner.
#
# Each level's settings give cut_resistances. Sourced after the platform's RC file; a
# session with one corner names it as the default corner's key, slow unless it says otherwise.

set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}   ;# sign-off's factors on the extracted capacitance

# The corners of the session; a session that loads only the slow views times the slow corner.
proc session_corners {} {
  set names {}
  foreach scene [sta::scenes] {
    lappend names [$scene name]
  }
  return $names
}

# The wire values of the platform's RC file, as {kind name resistance capacitance}.
proc platform_wire_values {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set values {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> name r c]} {
      lappend values layer $name $r $c
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> name r c]} {
      lappend values wire $name $r $c
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s} $line] || [regexp {^\s*(#.*)?$} $line]} {
      continue
    } else {
      close $file
      error "parasitics: unread line in the platform's RC file: $line"
    }
  }
  close $file
  if {[llength $values] != 28} {
    error "parasitics: [expr {[llength $values] / 4}] wire values in the platform's RC file, where 7 were expected"
  }
  return $values
}

proc set_kit_rc {{default_key slow}} {
  global cut_resistances corner_capacitance
  set values [platform_wire_values]
  set corners [session_corners]
  foreach corner $corners {
    if {$corner eq "default"} {
      set factor [dict get $corner_capacitance $default_key]
      set option {}
    } elseif {[dict exists $corner_capacitance $corner]} {
      set factor [dict get $corner_capacitance $corner]
      set option [list -corner $corner]
    } else {
      error "parasitics: no capacitance factor for corner $corner"
    }
    foreach {kind name r c} $values {
      set c [expr {$c * $factor}]
      if {$kind eq "layer"} {
        set_layer_rc {*}$option -layer $name -resistance $r -capacitance $c
      } else {
        set_wire_rc {*}$option -$name -resistance $r -capacitance $c
      }
    }
  }
  foreach {layer ohms} $cut_resistances {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  puts "parasitics: corners [join $corners {, }], capacitance factors $corner_capacitance, cuts $cut_resistances ohm"
}

# A copy of a nominal SPEF file whose capacitance unit carries a corner's factor, as in
# sign-off's own files.
proc scaled_spef {nominal factor target} {
  set source [open $nominal r]
  set out [open $target w]
  fconfigure $source -translation binary
  fconfigure $out -translation binary
  set found 0
  for {set k 0} {$k < 40 && [gets $source line] >= 0} {incr k} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $out "*C_UNIT $factor PF"
      set found 1
      break
    }
    if {[string match {\*C_UNIT*} $line]} {
      break
    }
    puts $out $line
  }
  if {!$found} {
    close $source
    close $out
    error "parasitics: $nominal has no capacitance unit of 1 PF in its header"
  }
  fcopy $source $out
  close $source
  close $out
}

# The corner's copy of a nominal SPEF file: NAME_slow.spef beside NAME.spef.
proc corner_spef {nominal corner} {
  return "[file rootname $nominal]_$corner.spef"
}

# Reads a nominal extraction into every corner of the session, scaled.
proc read_kit_spef {nominal {default_key slow}} {
  global corner_capacitance
  foreach corner [session_corners] {
    set key [expr {$corner eq "default" ? $default_key : $corner}]
    set file [corner_spef $nominal $key]
    scaled_spef $nominal [dict get $corner_capacitance $key] $file
    if {$corner eq "default"} {
      read_spef $file
    } else {
      read_spef -corner $corner $file
    }
  }
}

# Extracts the routed wires as sign-off does, at nominal RC, in a session of OpenROAD on a
# DEF of the layout as it stands, and writes NOMINAL and a copy for each corner. A block
# other than the SRAM is read from SECTOR_LEF.
proc write_kit_spef {nominal} {
  global cut_resistances corner_capacitance
  set block [ord::get_db_block]
  set lefs [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)]
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] isBlock] && $master ne $::env(SRAM)} {
      lappend lefs $::env(SECTOR_LEF)
      break
    }
  }
  set base [file rootname $nominal]_extract
  write_def $base.def
  file delete -force $nominal
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $base.def
  set ::env(EXTRACT_CUTS) $cut_resistances
  set ::env(EXTRACT_SPEF) $nominal
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  if {[catch {exec openroad -exit -no_splash -threads $threads flow/common/extract.tcl >& $base.log} error]} {
    error "parasitics: the extraction of $base.def failed, see $base.log: $error"
  }
  if {![file exists $nominal] || [file size $nominal] == 0} {
    error "parasitics: the extraction of $base.def wrote no $nominal"
  }
  file delete $base.def
  dict for {corner factor} $corner_capacitance {
    scaled_spef $nominal $factor [corner_spef $nominal $corner]
  }
}

# The same, read back into the session's corners.
proc extract_kit {nominal} {
  write_kit_spef $nominal
  read_kit_spef $nominal
}
