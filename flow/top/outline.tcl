# GRID UNITS
# Sizes are worked in database units. Every x is a whole number of sites and every y a
# whole number of rows from the die origin, which keeps both on the Metal1 to Metal5 tracks.
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]

proc on_grid {value step {direction up}} {
  set ratio [expr {double($value) / $step}]
  if {$direction eq "up"} {
    set count [expr {ceil($ratio - 1e-9)}]
  } else {
    set count [expr {floor($ratio + 1e-9)}]
  }
  return [expr {int($count) * $step}]
}

# MACROS
set sectors {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sector_master} {
    lappend sectors [$inst getName]
  } elseif {[$master isBlock]} {
    lappend srams [$inst getName]
  }
}
set sectors [lsort -dictionary $sectors]
if {[llength $sectors] == 0 || [llength $srams] % 2} {
  error "outline: [llength $sectors] sectors and [llength $srams] SRAMs, which do not pair"
}
set sector [[$block findInst [lindex $sectors 0]] getMaster]
set sector_width [$sector getWidth]
set sector_height [$sector getHeight]
set sram [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]

# COLUMNS, WEST TO EAST
set margin_x [on_grid [expr {$core_margin * $dbu}] $site_width]
set margin_y [on_grid [expr {$core_margin * $dbu}] $row_height]
set sector_x [expr {$margin_x + [on_grid [expr {$west_strip * $dbu}] $site_width]}]
set channel_x [expr {$sector_x + $sector_width}]
set east_x [on_grid [expr {$channel_x + $central_channel * $dbu}] $site_width]
set core_x2 [on_grid [expr {$east_x + $sram_width + ($east_strip + $east_passage) * $dbu}] $site_width]
set sram_x [on_grid [expr {$core_x2 - $east_passage * $dbu - $sram_width}] $site_width down]

# SECTOR COLUMN
# The pitch is rounded down, so that no gap is wider than the setting.
set sector_pitch [on_grid [expr {$sector_height + $sector_gap * $dbu}] $row_height down]
set sector_y {}
for {set index 0} {$index < [llength $sectors]} {incr index} {
  lappend sector_y [expr {$margin_y + $index * $sector_pitch}]
}
set core_y2 [on_grid [expr {[lindex $sector_y end] + $sector_height}] $row_height]

# SRAM COLUMN
# Pairs from the south, the lower SRAM of each mirrored so that both pin edges face the
# channel between them.
set sram_places {}
set y [expr {$margin_y + $south_band * $dbu}]
for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
  set lower [on_grid $y $row_height]
  set upper [on_grid [expr {$lower + $sram_height + $pin_channel * $dbu}] $row_height]
  lappend sram_places [list $lower MX] [list $upper R0]
  set sram_top [expr {$upper + $sram_height}]
  set y [expr {$sram_top + $back_gap * $dbu}]
}

# NOTCH
# A third of each side of the die, rounded outwards to whole sites and rows. The core keeps
# the margin along the notch's inner edges.
set die_x2 [expr {$core_x2 + $margin_x}]
set die_y2 [expr {$core_y2 + $margin_y}]
set notch_x [on_grid [expr {$die_x2 - $die_x2 / double($notch_parts)}] $site_width down]
set notch_die_y [on_grid [expr {$die_y2 - $die_y2 / double($notch_parts)}] $row_height down]
set notch_core_x [expr {$notch_x - $margin_x}]
set notch_y [expr {$notch_die_y - $margin_y}]
if {$sram_top + $notch_band * $dbu > $notch_y} {
  error "outline: the SRAM column and the band over it reach into the notch"
}
if {$notch_core_x < $east_x} {
  error "outline: the notch cuts into the east strip"
}

# DIE AND CORE
# The die is the L itself. Rows, the grid, placement and the global router all keep out of the
# notch, so it needs no blockage, and a routing blockage there would touch the track-input pins.
proc microns {values} {
  global dbu
  return [lmap value $values {expr {double($value) / $dbu}}]
}
set die [list 0 0 $die_x2 0 $die_x2 $notch_die_y $notch_x $notch_die_y $notch_x $die_y2 0 $die_y2]
set core [list $margin_x $margin_y $core_x2 $margin_y $core_x2 $notch_y $notch_core_x $notch_y \
  $notch_core_x $core_y2 $margin_x $core_y2]
initialize_floorplan -site $site -die_area [microns $die] -core_area [microns $core]
puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um" {*}[microns \
  [list $die_x2 $die_y2 [expr {$die_x2 - $notch_x}] [expr {$die_y2 - $notch_die_y}]]]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer
