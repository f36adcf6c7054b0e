# Global routing resources of the top. Its band is sparse, so Metal2 and Metal3 keep more of
# their tracks than in the engine.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

# The global router closes TopMetal1 over an engine when no routing layer lies above it, because
# Metal5 below is blocked (run R13 trials on R12's placement: with TopMetal1 as the top layer,
# 0.8% of it in use and 99 gcells over, the checker nets going round the die's edge; with
# TopMetal2 in range, 15% in use and none over). TopMetal2 therefore stays in range for global and
# detailed routing and the first repair rounds, and a later stage routes every net that still has
# a TopMetal2 guide or wire again with TopMetal1 as the top layer (flow/eco_layers.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
