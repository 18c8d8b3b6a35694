# stage report: timing at both corners, area, threshold mix, and a DEF for sign-off
set out $::env(STAGE_OUT)
file mkdir $out

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_ODB)
write_def $out/$::env(STAGE_NAME).def
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(STAGE_CLOCKS)] && $::env(STAGE_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_PARASITICS)] && $::env(STAGE_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$::env(STAGE_NAME).spef
  read_spef $out/$::env(STAGE_NAME).spef
} else {
  estimate_parasitics -placement
}

# timing
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew > $out/clock_skew.rpt

# area and threshold mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 SL 0 tap 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    dict incr counts tap
  } elseif {[regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
puts $summary [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "cells $cells"
puts $summary "taps [dict get $counts tap]"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SL] / $cells}]]
close $summary
