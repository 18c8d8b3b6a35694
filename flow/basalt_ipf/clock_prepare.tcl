# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hint SRAM clock pins leave the tree builder's sinks and join the register tree afterwards
# The banks stay sinks, so that the tree allows for the insertion delay that
# their timing views give.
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

# core clock trunk: from the south pin up the channel between banks 1 and 2 to the middle of the strip
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipf_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
set west_box [[lindex $banks 1] getBBox]
set east_box [[lindex $banks 2] getBBox]
set core [$block getCoreArea]
set trunk_x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
set south_y [expr {([$core yMin] + [$west_box yMin]) / 2.0 / $dbu}]
set strip_y [expr {([$west_box yMax] + [$core yMax]) / 2.0 / $dbu}]

set clock_net [[$block findBTerm clk] getNet]
set south [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$clock_net getName] \
  -location [list $trunk_x $south_y] -buffer_name clk_trunk_south -net_name clk_trunk]
set strip [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[[$south findITerm Y] getNet] getName] \
  -location [list $trunk_x $strip_y] -buffer_name clk_trunk_strip -net_name clk_trunk]
set_dont_touch [list [$south getName] [$strip getName]]

# the second buffer goes in where the first one drives, so the nets are named by the pins they join
set channel_net [[$strip findITerm A] getNet]
set strip_net [[$strip findITerm Y] getNet]
$channel_net rename clk_channel
$strip_net rename clk_strip

# the trunk climbs the channel at twice the width and spacing, for less resistance
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
assign_ndr -ndr clock_trunk -net clk_channel

# the trunk keeps to M5 to M7; the router's own command for a net's layers is in the hook
if {[info exists ::env(CLOCK_TRUNK_LAYERS_TCL)] && $::env(CLOCK_TRUNK_LAYERS_TCL) ne ""} {
  set ::trunk_nets [list clk_channel]
  set ::trunk_layers M5-M7
  source $::env(CLOCK_TRUNK_LAYERS_TCL)
}

# the tree builder takes the whole clock from the trunk down, gated branches too, and
# balances the banks by the insertion delay of their views
set ::env(CTS_ARGS) [list -max_skew 30 -repair_clock_nets]
utl::info FLW 961 [format "clock trunk at x %.2f um, from y %.2f to %.2f um" $trunk_x $south_y $strip_y]
