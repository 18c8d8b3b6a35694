# port registers in a band along the north edge, where their pins are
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

# the registers that the slot grant reaches through a few gates join them, because the grant comes
# late from the strip and wire from the pins would come on top of its gates
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

set front {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match slot_* [$bterm getName]]} {
    lappend front [$bterm getNet]
  }
}
set seen {}
for {set level 0} {$level < 4 && [llength $front]} {incr level} {
  set next {}
  foreach net $front {
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master findMTerm SI] ne "NULL"} {
        dict set registers [$inst getName] $inst
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set front $next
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
utl::info FLW 925 [format "%d port registers in a %.2f um band along the north edge" [dict size $registers] $band]
