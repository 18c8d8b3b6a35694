# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# macro clock pins leave the tree builder's sinks and join the register tree afterwards,
# since a tree of their own is balanced apart and clocks them well before the flops
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::macro_clock_pins] macro clock pins held out of the tree"
