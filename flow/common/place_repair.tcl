# setup repair on the placed design with ideal clocks, so that the tree starts from a placement that meets
# hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
