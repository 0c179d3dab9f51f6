# STUDY DUMPS
# The build may be an old release's, so it is only read, and every file goes to STUDY_OUT.
set level $::env(STUDY_LEVEL)
set stage $::env(STUDY_STAGE)
set out $::env(STUDY_OUT)
set folder [dict get {tas_sector sector tas_top top} $level]
if {$stage ni {route rerouted layout}} {
  error "study: no stage $stage"
}
source flow/$folder/settings.tcl
file mkdir $out

proc require {path} {
  if {![file isfile $path]} {
    error "study: no $path"
  }
}

# LIBRARIES
source flow/common/read.tcl
if {$level eq "tas_top"} {
  require $::env(SECTOR_LEF)
  require $::env(SECTOR_LIB)
  read_lef $::env(SECTOR_LEF)
  read_liberty $::env(SECTOR_LIB)
}

# GLOBAL ROUTES
# A grt database without guides leaves a note for make, which runs the stage rerouted on
# the cts database: the layer adjustments of global_route.tcl and the reset spacing rules
# of grt.tcl, then one global route.
if {$stage eq "route" || $stage eq "rerouted"} {
  set database [expr {$stage eq "route" ? $::env(STUDY_ROUTE_DB) : $::env(STUDY_CTS_DB)}]
  require $database
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach name {reroute.txt route.txt gcells.txt guides.txt net_rules.txt congestion.txt} {
    file delete $out/$name
  }

  if {$stage eq "rerouted"} {
    source flow/common/reset_rules.tcl
    set reset_receivers {*/RESET_B */SET_B}
    if {$level eq "tas_top"} {
      lappend reset_receivers $sector_master/core_rst_n
    }
    create_reset_rules
    rule_reset_nets $block $reset_receivers
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $out/congestion.txt
  }

  set guides 0
  foreach net [$block getNets] {
    incr guides [llength [$net getGuides]]
  }
  if {$guides == 0 && $stage eq "route"} {
    set note [open $out/reroute.txt w]
    puts $note "$database holds no route guides"
    close $note
    puts "study: $database holds no route guides, rerouting the cts database"
  } elseif {$guides == 0} {
    error "study: the global route of $database left no guides"
  } else {
    set grid [$block getGCellGrid]
    set file [open $out/route.txt w]
    puts $file "database $database"
    puts $file "source [expr {$stage eq "route" ? "guides" : "rerouted"}]"
    puts $file "dbu [$block getDefUnits]"
    set die [$block getDieArea]
    puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    puts $file "grid_x [$grid getGridX]"
    puts $file "grid_y [$grid getGridY]"
    foreach {name adjustment} $route_adjustments {
      set layer [$tech findLayer $name]
      puts $file "layer $name [$layer getDirection] [$layer getPitch] $adjustment"
    }
    foreach rule [$block getNonDefaultRules] {
      foreach layer_rule [$rule getLayerRules] {
        puts $file "rule [$rule getName] [[$layer_rule getLayer] getName] [$layer_rule getWidth] [$layer_rule getSpacing]"
      }
    }
    close $file

    # Capacity and usage as the router stored them for each gcell and layer. The stored
    # usage holds what the adjustments and blockages take, besides the nets.
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set file [open $out/gcells.txt w]
    foreach {name adjustment} $route_adjustments {
      set layer [$tech findLayer $name]
      for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
          puts $file "$name $x $y [expr {int([$grid getCapacity $layer $x $y])}] [expr {int([$grid getUsage $layer $x $y])}]"
        }
      }
    }
    close $file

    set file [open $out/guides.txt w]
    set rules [open $out/net_rules.txt w]
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        puts $rules "[$net getName] [$rule getName]"
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $file "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    close $rules
    close $file
    puts "study: $guides guides of $database"
  }
}

# ROUTED LAYOUT
if {$stage eq "layout"} {
  require $::env(STUDY_DB)
  require $::env(STUDY_SPEF)
  read_db $::env(STUDY_DB)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach name {layout.txt cells.txt rows.txt wires.txt paths.json} {
    file delete $out/$name
  }

  set layout [open $out/layout.txt w]
  puts $layout "design [$block getName]"
  puts $layout "database $::env(STUDY_DB)"
  puts $layout "dbu $dbu"
  puts $layout "sram $::env(SRAM)"
  puts $layout "spares $spare_prefix"
  puts $layout "die [join [[$block getDieAreaPolygon] getPoints]]"
  set core [$block getCoreArea]
  puts $layout "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $layout "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }

  # REGIONS
  # The level's own script names them, as rectangles that together cover the core once. Each
  # is cut to the core's box, and one that comes to nothing is left out.
  proc region {name x1 y1 x2 y2} {
    global layout core
    set x1 [expr {max(round($x1), [$core xMin])}]
    set y1 [expr {max(round($y1), [$core yMin])}]
    set x2 [expr {min(round($x2), [$core xMax])}]
    set y2 [expr {min(round($y2), [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      puts $layout "region $x1 $y1 $x2 $y2 $name"
    }
  }
  proc width {setting built name} {
    global layout dbu
    puts $layout [format "width %s %.2f %s" $setting [expr {max(0.0, double($built) / $dbu)}] $name]
  }
  source flow/$folder/study_regions.tcl

  # CELLS AND ROWS
  # A cell that drives a clock net is marked, for the clock tree's share of the area.
  set file [open $out/cells.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set box [$inst getBBox]
    puts $file "[$inst getName] [$master getName] [$master getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clock"
  }
  close $file

  set file [open $out/rows.txt w]
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $file

  set file [open $out/wires.txt w]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      puts $file "[$net getName] [$wire getLength]"
    }
  }
  close $file

  # NEAR-CRITICAL PATHS
  # Slow corner, functional mode, on the routed extraction scaled as the flow scales it. The
  # scaled copy is written to the study's folder and removed once read.
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  source flow/common/parasitics.tcl
  set slow_spef $out/[file rootname [file tail $::env(STUDY_SPEF)]]_slow.spef
  scaled_spef $::env(STUDY_SPEF) [dict get $corner_capacitance slow] $slow_spef
  read_spef $slow_spef
  file delete $slow_spef

  set window 0.5                  ;# ns of setup slack
  puts $layout "period [get_property [get_clocks core_clk] period]"
  puts $layout "window $window"
  puts $layout [format "worst %.4f" [worst_slack -max]]
  close $layout
  report_checks -path_delay max -slack_max $window -group_path_count 1000000 -endpoint_path_count 1 \
    -format json > $out/paths.json
  puts "study: layout of $::env(STUDY_DB) written"
}
