# The channels carry straight wires with no pins to reach, so above M2 the top holds back less
# of each layer than the platform's 25%; M2 keeps it for pin access in the spine.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
