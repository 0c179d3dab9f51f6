# SECTOR INPUT DIODES
# An abstract written from the placed sector states no gate area, so the router cannot see
# the antenna ratio of a wire that ends on such a sector input. Each such input gets a diode
# beside its pin, placed before global routing and legalized with the rest. The routed
# sector's abstract states the gate area of every input, and antenna repair then sees those
# wires as it sees any other.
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
    set model [[$iterm getMTerm] getDefaultAntennaModel]
    if {$model ne "NULL" && [llength [$model getGateArea]]} {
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
