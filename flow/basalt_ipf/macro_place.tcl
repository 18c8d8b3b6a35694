set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc hard_blockage {block dbu x1 y1 x2 y2} {
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# banks west to east, north edge with all signal pins facing the strip
set banks [macros_of $block ipf_bank]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel [expr {($core_right - $core_left - [llength $banks] * $bank_width) / ([llength $banks] - 1)}]
set bank_bottom [expr {$core_bottom + $::env(SOUTH_BAND)}]
set bank_top [expr {$bank_bottom + $bank_height}]

# macro origins sit on a 0.432 um step in x, common to the site and the M3 and M5 pitches,
# and on a 2.16 um step in y, common to the rows and the M4 pitch, so that their pins are on tracks
set index 0
foreach bank $banks {
  set x [expr {round(($core_left + $index * ($bank_width + $channel)) / 0.432) * 0.432}]
  place_macro -macro_name [$bank getName] -location [list $x $bank_bottom] -orientation R0 -exact
  $bank setPlacementStatus FIRM
  incr index
}

# channels and the ends beside the outer banks hold wires only
# The tap step drops rows there as too short for taps, and the blockages keep
# the global placer out as well. Around every macro the tap step cuts the rows
# back by the row halos of the flow settings.
set previous_right $core_left
foreach bank $banks {
  set left [expr {[[$bank getBBox] xMin] / double($dbu)}]
  hard_blockage $block $dbu $previous_right $bank_bottom $left $bank_top
  set previous_right [expr {[[$bank getBBox] xMax] / double($dbu)}]
}
hard_blockage $block $dbu $previous_right $bank_bottom $core_right $bank_top

# halo over the banks' north pins
set strip_bottom [expr {$bank_top + $::env(MACRO_ROWS_HALO_Y)}]
hard_blockage $block $dbu $core_left $bank_top $core_right $strip_bottom

# hint SRAMs at the west end of the strip, stacked, pins facing east into the strip
# They stand 12 um in from the west edge to leave room for the launch and
# register port wires, which pass beside them on M4.
set hints [macros_of $block fakeram_256x64]
set hint_master [[lindex $hints 0] getMaster]
set hint_height [expr {[$hint_master getHeight] / double($dbu)}]
set hint_step [expr {ceil(($hint_height + 6.0) / 2.16) * 2.16}]
set hint_x [expr {round(($core_left + 12.0) / 0.432) * 0.432}]
set hint_y [expr {$core_top - 8.1 - $hint_height - ([llength $hints] - 1) * $hint_step}]
set hint_y [expr {round($hint_y / 2.16) * 2.16}]
foreach hint $hints {
  place_macro -macro_name [$hint getName] -location [list $hint_x $hint_y] -orientation MY -exact
  $hint setPlacementStatus FIRM
  set hint_y [expr {$hint_y + $hint_step}]
}

puts [format "macro placement: %d banks, channels %.3f um, strip from %.3f to %.3f um" \
  [llength $banks] $channel $bank_top $core_top]
