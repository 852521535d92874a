# Over the macros M6 is the only horizontal layer, and every signal between the west
# and east halves crosses the middle pair there. M6 has no pins or cell wiring over a
# macro, so it keeps 90% of its tracks in global routing; the lower layers keep the
# platform's 75%, which the floorplan stored and placement used.
set_global_routing_layer_adjustment M6 0.10

# Clock nets are routed on M4 to M6, so that their wires are as the tree builder and the
# macro taps estimated them (M5 and M6, setup.tcl). On M2 and M3, which have two to three
# times M5's resistance a micron, the extracted clock slews of 027bc21's build passed the
# SDC's 90 ps clock-path limit.
set_routing_layers -clock M4-M6
