# NO REPAIR AFTER GLOBAL ROUTING
# The partitions block every routing layer, so a net with pins north and south of one is
# routed round its end. The full global route finds those detours, but the incremental
# routes inside and after the repair keep close to the net, and three tries stopped on
# overflow across u_rowgroup2 (GRT-0232: a resized mbist_start buffer pair, then a reset
# net whose loads were resized or whose buffer was removed), or on RSZ-3006 once such
# nets were held. The top therefore goes from the clock tree's repair to the detailed
# router, and the ECO rounds repair it on sign-off's extraction.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Clock nets are routed on M4 to M7, so that their wires are as the tree builder, the
# macro taps and the trunk estimated them (M5 and M6, setup.tcl). On M2 and M3, which
# have two to three times M5's resistance a micron, clock slews on 027bc21's build
# passed the SDC's 90 ps clock-path limit.
set_routing_layers -clock M4-M7
