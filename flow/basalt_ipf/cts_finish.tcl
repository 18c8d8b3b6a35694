# repair after the tree, as in the bank
source [file join [file dirname [info script]] .. common cts_repair.tcl]

# two delay buffers ahead of each bank scan input
# These nets run straight from the top's scan_in ports, with a minimum input delay of 0, into the banks,
# whose fast views ask for more hold there than the wire gives. The repair after routing left one of
# them short of hold at the fast corner in sign-off (-0.64 ps), so each gets its delay here, kept from
# later repairs. The bank leaves over 500 ps of the scan input budget for them.
set scan_block [ord::get_db_block]
set scan_delays 0
foreach bank {0 1 2 3} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set pin [get_pins "u_bank$bank/scan_in\\\[$chain\\\]"]
    foreach stage {0 1} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name scan_in_delay_${bank}_${chain}_$stage -net_name scan_in_delay_${bank}_${chain}_$stage]
      set_dont_touch $buffer
      incr scan_delays
    }
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 963 "$scan_delays delay buffers ahead of the banks' scan inputs"

# tree cells fixed in place
# The legalization after each repair at global routing shifts cells by a site or
# two, and a clock net whose pins move is routed again after the signal nets. In
# the full band under the north pins such a net took a long way round and made a
# whole gated group late, so the cells that drive the tree keep the places that
# it was balanced in.
set block [ord::get_db_block]
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 962 "$fixed clock tree cells fixed in place"
