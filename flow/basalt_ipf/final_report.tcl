# the platform gives M8 and M9 no resistance, which stops the final report's grid analysis
# values of the extraction rules, per um of minimum-width wire
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the output registers' fences end with the layout
# They hold the registers under their pins through placement, the tree and every repair. The final
# database and DEF leave them out: the sign-off command's placement check stops with an index error on
# DEF fence regions, and the chip team's tools need none. Every cell stays where the flow put it.
set fence_block [ord::get_db_block]
set fence_count 0
foreach group [$fence_block getGroups] {
  if {[string match port_* [$group getName]]} {
    odb::dbGroup_destroy $group
    incr fence_count
  }
}
foreach region [$fence_block getRegions] {
  if {[string match port_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
utl::info FLW 932 "port registers: $fence_count fences removed from the final database"
