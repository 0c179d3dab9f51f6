# TOP REGIONS
# The strips and channels of the outline, west to east, each cut to the L of the core.
set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]

# The notch corner is the one vertex of the die on no side of its box, and the core keeps
# the die's margin along the notch.
set die [$block getDieArea]
set notch_x $core_x2
set notch_y $core_y2
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {$x - ($core_x1 - [$die xMin])}]
    set notch_y [expr {$y - ($core_y1 - [$die yMin])}]
  }
}
puts $layout "notch $notch_x $notch_y $core_x2 $core_y2"

proc core_region {name x1 y1 x2 y2} {
  global notch_x notch_y
  if {$x2 <= $notch_x || $y2 <= $notch_y} {
    region $name $x1 $y1 $x2 $y2
  } else {
    region $name $x1 $y1 $x2 [expr {max($y1, $notch_y)}]
    region $name $x1 [expr {max($y1, $notch_y)}] [expr {min($x2, $notch_x)}] $y2
  }
}

proc by_height {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

set sectors {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sector_master} {
    lappend sectors $inst
  } elseif {[$master getName] eq $::env(SRAM)} {
    lappend srams $inst
  }
}
if {![llength $sectors] || ![llength $srams] || [llength $srams] % 2} {
  error "study regions: [llength $sectors] sectors and [llength $srams] SRAMs"
}
set sectors [lsort -command by_height $sectors]
set srams [lsort -command by_height $srams]

# SECTOR COLUMN
set sector_x1 [[[lindex $sectors 0] getBBox] xMin]
set sector_x2 [[[lindex $sectors 0] getBBox] xMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# The east strip begins where the outline put it, the channel's setting east of the sectors
# rounded up to whole sites.
set east_x [expr {int(ceil(($sector_x2 + $central_channel * $dbu) / double($site_width) - 1e-9)) * $site_width}]

core_region "west strip" $core_x1 $core_y1 $sector_x1 $core_y2
set below $core_y1
set gaps {}
foreach inst $sectors {
  set box [$inst getBBox]
  if {[$box xMin] != $sector_x1 || [$box xMax] != $sector_x2} {
    error "study regions: [$inst getName] is out of the sector column"
  }
  if {$inst eq [lindex $sectors 0]} {
    core_region "sector column ends" $sector_x1 $below $sector_x2 [$box yMin]
  } else {
    core_region "sector gaps" $sector_x1 $below $sector_x2 [$box yMin]
    lappend gaps [expr {[$box yMin] - $below}]
  }
  core_region [$inst getName] $sector_x1 [$box yMin] $sector_x2 [$box yMax]
  set below [$box yMax]
}
core_region "sector column ends" $sector_x1 $below $sector_x2 $core_y2
core_region "central channel" $sector_x2 $core_y1 $east_x $core_y2

# SRAM COLUMN
# Pairs from the south, pins facing the channel between the two of a pair.
set sram_x1 [[[lindex $srams 0] getBBox] xMin]
set sram_x2 [[[lindex $srams 0] getBBox] xMax]
set sram_y1 [[[lindex $srams 0] getBBox] yMin]
set sram_y2 [[[lindex $srams end] getBBox] yMax]
core_region "east strip" $east_x $core_y1 $sram_x1 $core_y2
core_region "south band" $sram_x1 $core_y1 $core_x2 $sram_y1
set pin_channels {}
set back_gaps {}
set below $sram_y1
for {set index 0} {$index < [llength $srams]} {incr index} {
  set box [[lindex $srams $index] getBBox]
  if {[$box xMin] != $sram_x1 || [$box xMax] != $sram_x2} {
    error "study regions: [[lindex $srams $index] getName] is out of the SRAM column"
  }
  if {$index % 2} {
    core_region "SRAM pin channels" $sram_x1 $below $sram_x2 [$box yMin]
    lappend pin_channels [expr {[$box yMin] - $below}]
  } else {
    core_region "SRAM column" $sram_x1 $below $sram_x2 [$box yMin]
    if {$index} {
      lappend back_gaps [expr {[$box yMin] - $below}]
    }
  }
  core_region "SRAM column" $sram_x1 [$box yMin] $sram_x2 [$box yMax]
  set below [$box yMax]
}
core_region "east passage" $sram_x2 $sram_y1 $core_x2 $sram_y2
core_region "notch band" $sram_x1 $sram_y2 $core_x2 $core_y2

# WIDTHS
# As set and as built. The line between the central channel and the east strip is the
# outline's, not a macro edge, so only their sum is a measured width.
width $west_strip [expr {$sector_x1 - $core_x1}] "west strip"
foreach gap $gaps {
  width $sector_gap $gap "sector gaps"
}
width $central_channel [expr {$east_x - $sector_x2}] "central channel"
width $east_strip [expr {$sram_x1 - $east_x}] "east strip"
width [expr {$central_channel + $east_strip}] [expr {$sram_x1 - $sector_x2}] "central channel and east strip"
width - [expr {$sram_x2 - $sram_x1}] "SRAM column"
foreach channel $pin_channels {
  width $pin_channel $channel "SRAM pin channels"
}
foreach gap $back_gaps {
  width $back_gap $gap "SRAM back gaps"
}
width $east_passage [expr {$core_x2 - $sram_x2}] "east passage"
width $south_band [expr {$sram_y1 - $core_y1}] "south band"
width $notch_band [expr {$notch_y - $sram_y2}] "notch band"
