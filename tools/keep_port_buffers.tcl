# every port that switches keeps a buffer of its own through all later repairs
set_opt_config -keep_port_buffers 1

# then the design's own script before global placement, if it names one
if {[info exists ::env(DESIGN_PRE_GLOBAL_PLACE_TCL)] && $::env(DESIGN_PRE_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(DESIGN_PRE_GLOBAL_PLACE_TCL)
}
