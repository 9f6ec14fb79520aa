# laypnr: the upper clock tree's nets keep to Metal4 and Metal5
set_net_routing -layers $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $::upper_clock_nets]
