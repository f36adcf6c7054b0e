# Global routing resources of the top. Its band is sparse, so Metal2 and Metal3 keep more of
# their tracks than in the engine; R09's top overflowed by 16 gcells at the stock settings.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
