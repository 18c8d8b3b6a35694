# repair on extracted wires after detailed routing; the router's own repair reroutes only what moved
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
