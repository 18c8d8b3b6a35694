# macro placement
# the fakeram pins sit on M4 at one edge, every 0.048 um from 0.048, so the corners are kept on a
# 0.432 um step in x (site and M3/M5 pitches) and a 0.048 um step in y (M4 tracks)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $step}]]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 4} {
    utl::error FLW 920 "expected 4 instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# facing pairs keep 14 um of rows between their pin edges once the halos are cut
set halo $::env(MACRO_ROWS_HALO_X)
set channel [snap [expr {14.0 + 2 * $halo}] 0.432 up]

# data SRAMs along the south edge, quarter q from west to east
# in each pair the west one is mirrored, so both pin edges face the channel between them
set data [macros_of $block fakeram_256x128]
set data_width 16.72
set data_bottom [snap $core_bottom 0.048 up]
set west [snap $core_left 0.432 up]
set east [snap [expr {$core_right - $data_width}] 0.432 down]
set data_x [list \
  $west \
  [snap [expr {$west + $data_width + $channel}] 0.432 up] \
  [snap [expr {$east - $data_width - $channel}] 0.432 down] \
  $east]
foreach name $data x $data_x orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $data_bottom] -orientation $orientation -exact
}

# tag SRAMs in one row below the north registers, centred on the slot pins, in two facing pairs
set tags [macros_of $block fakeram7_64x28]
set tag_width 14.63
set tag_height 6.0
set north_band 20.0
set tag_bottom [snap [expr {$core_top - $north_band - $tag_height}] 0.048 down]
set middle [expr {($core_left + $core_right) / 2}]
# the two middle ones stand back to back, apart by more than the M4 spacing of wide shapes
set back_gap 0.5
set second [snap [expr {$middle - $tag_width - $back_gap / 2}] 0.432 down]
set third [snap [expr {$middle + $back_gap / 2}] 0.432 up]
set tag_x [list \
  [snap [expr {$second - $channel - $tag_width}] 0.432 down] \
  $second \
  $third \
  [snap [expr {$third + $tag_width + $channel}] 0.432 up]]
foreach name $tags x $tag_x orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $tag_bottom] -orientation $orientation -exact
}

foreach name [concat $data $tags] {
  [$block findInst $name] setPlacementStatus FIRM
}
