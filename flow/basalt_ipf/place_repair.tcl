# setup repair on the placement, so that the placed database is the one the tree is built on
# The ideal clocks already allow for the banks' insertion delay, which the
# banks' timing views give as clock tree paths.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
