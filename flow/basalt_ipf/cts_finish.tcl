# repair after the tree, as in the bank
source [file join [file dirname [info script]] .. common cts_repair.tcl]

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
