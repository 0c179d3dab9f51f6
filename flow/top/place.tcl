source flow/top/settings.tcl
source flow/common/read.tcl
read_lef $::env(SECTOR_LEF)
if {[info exists ::env(SECTOR_LIB)]} {
  read_liberty $::env(SECTOR_LIB)
}
set results $::env(RESULTS)
set start [clock seconds]

read_db $results/floorplan.odb
read_sdc constraints/tas_top_func.sdc
source flow/common/setup.tcl
set block [ord::get_db_block]

# WEST STRIP
# The link counters, their read select and the gates that only feed them are held in the strip
# between the west edge and the sectors, so that only the selected word crosses to the east.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set members {}
foreach inst [$block getInsts] {
  foreach pattern $strip_patterns {
    if {[string match $pattern [$inst getName]]} {
      set member([$inst getName]) 1
      lappend members $inst
      break
    }
  }
}
if {[llength $members] == 0} {
  error "place: no cell matches $strip_patterns"
}

# Fan-out: a gate joins when at least half of its inputs come from the strip. Registers stop
# the walk unless a strip pattern names them.
set frontier $members
for {set level 0} {$level < $fan_out_depth && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach net [output_nets $inst] {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [info exists member([$gate getName])] || [[$gate getMaster] isBlock]
            || [[$gate getMaster] isSequential]} {
          continue
        }
        set inputs [signal_inputs $gate]
        set inside 0
        foreach iterm $inputs {
          foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal] && [info exists member([[$source getInst] getName])]} {
              incr inside
            }
          }
        }
        if {2 * $inside >= [llength $inputs]} {
          set member([$gate getName]) 1
          lappend next $gate
          lappend members $gate
        }
      }
    }
  }
  set frontier $next
}

# Fan-in: a gate joins when every load it drives is already in the strip.
set frontier $members
for {set level 0} {$level < $fan_in_depth && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach iterm [signal_inputs $inst] {
      foreach source [[$iterm getNet] getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [info exists member([$driver getName])] || [[$driver getMaster] isBlock]} {
          continue
        }
        set inside 1
        foreach net [output_nets $driver] {
          if {[llength [$net getBTerms]]} {
            set inside 0
          }
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![info exists member([[$load getInst] getName])]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          set member([$driver getName]) 1
          lappend next $driver
          lappend members $driver
        }
      }
    }
  }
  set frontier $next
}

# REGION
# From the core's west edge to the sectors, over the full height.
set core [$block getCoreArea]
set strip_x2 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sector_master} {
    set strip_x2 [expr {min($strip_x2, [[$inst getBBox] xMin])}]
  }
}
set region [odb::dbRegion_create $block west_strip]
odb::dbBox_create $region [$core xMin] [$core yMin] $strip_x2 [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region west_strip]
foreach inst $members {
  $group addInst $inst
}
set strip_cells [lmap inst $members {$inst getName}]

# GLOBAL PLACEMENT
# Without the sector's timing views most of the top's paths end unconstrained at a sector pin,
# and timing-driven placement spent a fifth more cell area on buffer chains for the reset,
# which has no tree yet.
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# The region goes once the strip is filled. Legalization keeps every other cell out of a
# region, and would push the strip's clock and repair buffers to the far side of the sectors.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# SAVE
write_db $results/place.odb
write_def $results/place.def

set stage place
source flow/top/checks.tcl
source flow/common/reports.tcl
puts "place: [expr {[clock seconds] - $start}] s"
