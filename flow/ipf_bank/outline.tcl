# outline: fixed height, width from the starting utilization
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the bank's height is the top's height less the strip
set die_height 155.52
set margin 1.08
set utilization 0.63

# flops count at the size of their scan twin, which replaces them after the floorplan
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [regsub {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1}]
  if {$twin ne [$master getName]} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$area / $utilization / $core_height}]

# die width on a 0.432 um step, common to the site (0.054) and the M5 pitch (0.048)
set die_width [expr {0.432 * ceil(($core_width + 2 * $margin) / 0.432)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 901 [format "bank outline %.3f x %.3f um for %.1f um2 of cells and macros at %.0f%%" \
  $die_width $die_height $area [expr {100 * $utilization}]]
