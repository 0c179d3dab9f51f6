# SECTOR INPUT DIODES
# The sector's abstract states no gate area, so the router cannot see the antenna ratio of
# a wire that ends on a sector input. Each such input gets a diode beside its pin, placed
# before global routing and legalized with the rest.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sector_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    # The reset trees are held as built, so their nets take no diode.
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "sector_diode_$diode_count"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
  }
}
global_connect
detailed_placement
puts "sector diodes: $diode_count"
