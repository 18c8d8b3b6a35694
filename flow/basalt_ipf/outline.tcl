# die and core from the bank abstract: banks in one row under the strip
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set bank_master [$db findMaster ipf_bank]
if {$bank_master eq "NULL"} {
  error "outline: no ipf_bank master is loaded"
}
set bank_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ipf_bank"} {
    incr bank_count
  }
}
if {$bank_count != 4} {
  error "outline: expected 4 ipf_bank instances, found $bank_count"
}
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# widths snap to 0.432 um, a whole number of sites and of M5 tracks
set core_width [expr {ceil((4 * $bank_width + 3 * $::env(CHANNEL_WIDTH)) / 0.432) * 0.432}]
set core_height [expr {ceil(($::env(SOUTH_BAND) + $bank_height + $::env(STRIP_HEIGHT)) / 0.27) * 0.27}]
set channel [expr {($core_width - 4 * $bank_width) / 3}]
if {$channel > 12.0} {
  error "outline: channels of [format %.3f $channel] um are wider than 12 um"
}

set margin_x [expr {ceil($::env(EDGE_MARGIN) / 0.432) * 0.432}]
set margin_y [expr {ceil($::env(EDGE_MARGIN) / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
puts [format "outline: bank %.3f x %.3f um, die %.3f x %.3f um, channels %.3f um, strip %.3f um" \
  $bank_width $bank_height $die_width $die_height $channel $::env(STRIP_HEIGHT)]
