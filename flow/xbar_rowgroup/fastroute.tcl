# Over the macros M6 is the only horizontal layer, and every signal between the west
# and east halves crosses the middle pair there. M6 has no pins or cell wiring over a
# macro, so it keeps 90% of its tracks; the lower layers keep the platform's 75%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
