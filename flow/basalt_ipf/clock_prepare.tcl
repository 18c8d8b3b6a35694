# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# hint SRAM clock pins leave the tree builder's sinks and join the register tree afterwards
# The banks stay sinks, so that the tree allows for the insertion delay that
# their timing views give.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::macro_clock_pins [list [$inst getName] clk [$net getName]]
  $iterm disconnect
}
utl::info FLW 960 "[llength $::macro_clock_pins] hint SRAM clock pins held out of the tree"
