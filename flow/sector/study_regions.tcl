# SECTOR REGIONS
# The logic west of the SRAM stack, and east of its west halo edge the bands, halos and
# channel from south to north.
set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set halo [expr {round($sram_halo * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend srams [list [[$inst getBBox] yMin] $inst]
  }
}
if {[llength $srams] != 2} {
  error "study regions: [llength $srams] SRAMs in the sector, where the stack has two"
}
set south [[lindex [lsort -integer -index 0 $srams] 0 1] getBBox]
set north [[lindex [lsort -integer -index 0 $srams] 1 1] getBBox]
set stack_x [expr {min([$south xMin], [$north xMin]) - $halo}]

proc halo_ring {name box stack_x halo core_x2} {
  region $name $stack_x [expr {[$box yMin] - $halo}] $core_x2 [$box yMin]
  region $name $stack_x [$box yMax] $core_x2 [expr {[$box yMax] + $halo}]
  region $name $stack_x [$box yMin] [$box xMin] [$box yMax]
  region $name [$box xMax] [$box yMin] $core_x2 [$box yMax]
}

region "west logic" $core_x1 $core_y1 $stack_x $core_y2
region "south band" $stack_x $core_y1 $core_x2 [expr {[$south yMin] - $halo}]
halo_ring "SRAM halos" $south $stack_x $halo $core_x2
region "SRAMs" [$south xMin] [$south yMin] [$south xMax] [$south yMax]
region "SRAM channel" $stack_x [expr {[$south yMax] + $halo}] $core_x2 [expr {[$north yMin] - $halo}]
halo_ring "SRAM halos" $north $stack_x $halo $core_x2
region "SRAMs" [$north xMin] [$north yMin] [$north xMax] [$north yMax]
region "north band" $stack_x [expr {[$north yMax] + $halo}] $core_x2 $core_y2

# WIDTHS
width - [expr {$stack_x - $core_x1}] "west logic"
width - [expr {[$south yMin] - $halo - $core_y1}] "south band"
width $sram_channel [expr {[$north yMin] - [$south yMax]}] "SRAM channel"
width - [expr {$core_y2 - [$north yMax] - $halo}] "north band"
width $sram_halo $halo "SRAM halos"
