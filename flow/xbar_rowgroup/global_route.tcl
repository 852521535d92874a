# Over the macros M6 is the only horizontal layer, and every signal between the west
# and east halves crosses the middle pair there. M6 has no pins or cell wiring over a
# macro, so it keeps 90% of its tracks in global routing; the lower layers keep the
# platform's 75%, which the floorplan stored and placement used.
set_global_routing_layer_adjustment M6 0.10
