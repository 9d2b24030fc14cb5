# lmr_mod global route settings

# Route signals on M2 to M5 and the clock tree on M4 and M5, with more room
# kept free on the crowded lower layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
