# The broadcasts fill the center channel, the one way across the tile rows
# besides M7, and at 15% in hand on every layer global routing overflowed
# there by up to three tracks at 3,741 gcell edges, although detailed routing
# completed each such layout with no marker (run lancers_nlc-11). In the
# channel the horizontal layers M2, M4 and M6 carry through-wires, while the
# pins are reached on the vertical ones (the tiles' pins are on M5, the cells'
# on M1 through M3). The router keeps 5% in hand on M2, M4 and M6 and 15% on
# M3, M5 and M7, against the platform's 25%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
