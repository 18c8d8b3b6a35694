# output registers in a band along the north edge, where their pins are
# timing-driven placement alone leaves the response registers by the data SRAMs, 120 um from their pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm SI] ne "NULL"} {
    dict set registers [[$driver getInst] getName] [$driver getInst]
  }
}

# the band is sized so that the registers fill a third of its rows
set area 0.0
dict for {name inst} $registers {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set band [expr {$row_height * ceil(3 * $area / ([$core dx] / double($dbu)) / $row_height)}]

set region [odb::dbRegion_create $block north_registers]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - int($band * $dbu)}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region north_registers]
dict for {name inst} $registers {
  $group addInst $inst
}
utl::info FLW 925 [format "%d output registers in a %.2f um band along the north edge" [dict size $registers] $band]
