# repair on extracted wires after detailed routing; the router's own repair reroutes only what moved
# The top aims for more slack in hand (ROUTED_SETUP_MARGIN and ROUTED_HOLD_MARGIN, ps), because
# the flat timing of both levels reads its port paths a few ps worse than the flow's extraction.
set setup_margin 0
if {[info exists ::env(ROUTED_SETUP_MARGIN)] && $::env(ROUTED_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
set hold_margin 5
if {[info exists ::env(ROUTED_HOLD_MARGIN)] && $::env(ROUTED_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $::env(RCX_RULES)]
