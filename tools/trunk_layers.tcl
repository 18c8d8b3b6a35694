# routing layers of the top's clock trunk, for the router and the repairs after it
set_net_routing -layers $::trunk_layers $::trunk_nets
