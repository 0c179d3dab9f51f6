source flow/top/settings.tcl
source flow/common/read.tcl
read_lef $::env(SECTOR_LEF)
read_liberty $::env(SECTOR_LIB)
set results $::env(RESULTS)
set start [clock seconds]

read_db $results/floorplan.odb
read_sdc constraints/tas_top_func.sdc
source flow/common/setup.tcl
set block [ord::get_db_block]

# WEST STRIP
# The registers that the strip patterns name, the gates that only feed them and the gates of
# their read select are held in the strip between the west edge and the sectors, so that
# only the selected word crosses to the east.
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

# STRIP INPUTS
# A net from outside the strip into several of its cells gets a buffer in the strip that
# drives them all, so that it crosses the sector column once. Without it, the repair
# trees of scan_en, the reset and the counter clear crossed it some 130 times each.
# Clocks are left to the clock tree, and tie cells to repair.
set feed_master [[ord::get_db] findMaster $strip_feed_buffer]
set feeds 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set inside {}
  set outside_driver 0
  set skip 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set outside_driver [expr {![info exists member([$inst getName])]}]
      set skip [expr {$skip || [string match sg13g2_tie* [[$inst getMaster] getName]]}]
    } elseif {[info exists member([$inst getName])]} {
      lappend inside $iterm
      set skip [expr {$skip || $pin eq "CLK"}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set outside_driver 1
    }
  }
  if {$skip || !$outside_driver || [llength $inside] < 2} {
    continue
  }
  set feed [odb::dbInst_create $block $feed_master "strip_feed_$feeds"]
  set fed [odb::dbNet_create $block "strip_feed_${feeds}_net"]
  [$feed findITerm A] connect $net
  [$feed findITerm X] connect $fed
  foreach iterm $inside {
    $iterm disconnect
    $iterm connect $fed
  }
  $group addInst $feed
  set member([$feed getName]) 1
  lappend members $feed
  incr feeds
}
puts "place: $feeds nets enter the strip through a buffer of their own"

# Timing-driven placement drops buffers that it did not insert itself, unless told not to.
if {$feeds} {
  set_dont_touch [get_cells strip_feed_*]
}
set strip_cells [lmap inst $members {$inst getName}]

# MODE NETS
# Timing-driven placement buffers scan_en and test_mode for load and slew as if they switched,
# about 1,300 buffers at five loads each. They are held from it, and repair below builds their
# trees to the fanout limit.
set mode_nets [get_nets -of_objects [get_ports $mode_ports]]
set_dont_touch $mode_nets

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

source flow/common/scan_stitch.tcl

# SECOND GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# The region goes once the strip is filled. Legalization keeps every other cell out of a
# region, and would push the strip's clock and repair buffers to the far side of the sectors.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

source flow/common/spares.tcl

# REPAIR
# A buffer at every port, and buffer trees for the high-fanout nets, scan_en and the
# resets among them. Sign-off asks for a buffer at every port that switches, also at one
# wired straight to a sector pin.
unset_dont_touch $mode_nets
estimate_parasitics -placement
buffer_ports

# Repair takes the mode nets for constants under case analysis, and sign-off checks them in
# every mode, so the case analysis is lifted around it.
unset_case_analysis [get_ports $mode_ports]
repair_design
detailed_placement

# Legalizing lengthens some repaired nets, so their slew is repaired once more.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $mode_ports]
detailed_placement
check_placement

# SAVE
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# CONGESTION
# A global route on the placed cells, for its overflow alone. Its routes are not kept.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $results/reports
file delete -force $results/reports/place_congestion.txt
global_route -allow_congestion -congestion_report_file $results/reports/place_congestion.txt
set grid [$block getGCellGrid]
set gcell_edges [expr {2 * [llength [$grid getGridX]] * [llength [$grid getGridY]]}]
set overflow_edges 0
set overflow_tracks 0
if {[file exists $results/reports/place_congestion.txt]} {
  set congestion [open $results/reports/place_congestion.txt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr overflow_edges
      incr overflow_tracks [expr {$usage - $capacity}]
    }
  }
  close $congestion
}

set stage place
source flow/top/checks.tcl
source flow/common/reports.tcl
puts "place: [expr {[clock seconds] - $start}] s"
