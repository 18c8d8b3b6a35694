# setup repair on the placement, so that the placed database is the one the tree is built on
# The ideal clocks already allow for the banks' insertion delay, which the
# banks' timing views give as clock tree paths.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# the output registers' fences end with placement
# Left in the database they reach the DEF as fence regions, on which the sign-off command's
# placement check stops with an index error; the later legalizations move the registers little.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match port_slice_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match port_slice_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
