Partition ECO
=============

eco-2
-----

``make rowgroup-eco THREADS=6`` at b37dbb5 on route-4's routed database, with
sign-off's own extraction of route-4 for each corner
(``ROWGROUP_ECO_SPEF_DIR`` at rowgroup-whole-4's parasitics). Against eco-1 the
script reads one SPEF a corner, repairs data slew on placement parasitics with
a 25% slew and 20% capacitance margin, and keeps a router report after every
pass. The first try of this run estimated from the global route instead, and
stopped: the routed database keeps no global route, and a full
``global_route`` on it routed no net, since every net is already routed
(EST-0005, ``Routed nets: 0``). The script now estimates from placement.

.. code-block:: text

   eco.tcl: round 1, 5 clock drivers with sinks over 55.0 ps at TT
   eco.tcl: round 2, 0 clock drivers with sinks over 55.0 ps at TT
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0038] Inserted 87 buffers in 43 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco.tcl: 94 new or resized cells
   eco.tcl: 150 nets to route again

The router took 2 h 18 min on 6 threads: violations 2,339, 860, 845, 11, 3,
3, 0. After its second and third passes 98% of the violations involve a clock
net (runs/route_time.rst).

rowgroup-whole-5, the whole sign-off run on eco-2 (``-D variant=eco``), against
route-4 (rowgroup-whole-4):

=========================================  ===================  ==========================
Item                                       route-4              eco-2
=========================================  ===================  ==========================
Setup at SS                                +4.8 ps              +8.5 ps
Hold                                       +0.6 ps              +1.9 ps
Clock pins over 60 ps at TT                17 (worst 84.6 ps)   0
Port registers over 50 ps from the mean    2 (50.2 ps)          0
Data pins over 200 ps at SS                83 (worst 245 ps)    56 (worst 243 ps)
Pins over 200 ps at TT                     1 (209 ps)           1 (202 ps, a clock gate's CLK)
IR at 1.0 x peak, VDD and VSS              1.04%, 1.70%         pass (checkerboard feeds)
=========================================  ===================  ==========================

Every other check passes, gatesim 24 of 24 among them. The ECO kept setup and
hold this time and mended every clock miss, so eco-2 is the partition's final
database and sign-off reads the eco variant. The slew repair reached only
part of the data nets. It found 44 nets over its 150 ps target on placement
parasitics, while sign-off still finds 56 pins over 200 ps, so the placement
estimate of most of those nets is likely more than 25% under the extraction.
This was not checked net by net. The next build carries a repair margin before
routing, so that the routed database comes out nearly clean and the ECO has
little left to do.

eco-1
-----

``make rowgroup-eco`` at a1d38a0 (its first run, 4 threads) on route-4's
routed database, to mend the slew and clock misses of rowgroup-whole-1.

What the script did, in its own lines:

.. code-block:: text

   eco.tcl: 478 port registers
   eco.tcl: clkbuf_1_0__f_g_input\[0\].g_queue\[2\].u_desc_fifo.g_entry\[1\].u_words_gate.gated_clk moved from
     clkbuf_0_... to g_input\[0\]...gated_clk (port register ...words_q[3]$_DFF_P_/CLK 50.2 ps after the mean at SS)
   eco.tcl: clkbuf_0_g_input\[0\]...gated_clk drives nothing now and is removed
   eco.tcl: round 1, 5 clock drivers with sinks over 55.0 ps at TT
   eco.tcl:   eco_clock_clone_0 of clkbuf_leaf_193_clk_regs (BUFx8_ASAP7_75t_L) takes 1 sinks
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 90 slew violations.
   [INFO RSZ-0038] Inserted 85 buffers in 86 nets.
   [INFO RSZ-0046] Found 49 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   eco.tcl: 153 new or resized cells
   eco.tcl: 312 nets to route again

Three earlier starts stopped before routing and taught the script its shape:
sizing the clock drivers up (to BUFx24) left the slews almost where they were,
because they come from the wire to a far sink, so the script copies the driver
instead; clock edits made before ``global_route -start_incremental`` had no
guides (DRT-0222), so the incremental route now starts first; a buffer left
without loads is removed.

The detailed router passed over the whole partition again, as in route-4: eight
passes, violations 3,828, 874, 839, 19, 6, 3, 3, 0, about 3 h 40 min on 4
threads. The passes sweep every routing box whatever the change, so an ECO
costs as much routing time as the first route's early passes.

rowgroup-whole-3 (whole sign-off run on the eco variant) against route-4
(rowgroup-whole-2):

=========================================  ===================  ====================
Item                                       route-4              eco-1
=========================================  ===================  ====================
Clock pins over 60 ps at TT                17 (worst 84.6 ps)   0
Port registers over 50 ps from the mean    2 (50.2 ps)          0
Setup at SS                                +4.8 ps              -11.3 ps (1 endpoint)
Hold at FF                                 +0.6 ps              -8.4 ps (14 endpoints)
Data pins over 200 ps at SS                83 (worst 245 ps)    40 (worst 342 ps)
=========================================  ===================  ====================

The clock part worked: every clock pin is under 60 ps at TT and every port
register within 50 ps of the mean (sign-off reports the two pending rows as
having nothing left under them). Diagnosis of the rest: ``repair_design`` ran without parasitics (EST-0027: the SPEF that the
script read is not an estimate, and no estimate was made after the incremental
route started), so it sized and buffered on wire-load models and left the
worst nets worse; ``repair_timing -hold`` saw the extraction on old nets and
nothing on new ones, and the reroute changed neighbours' parasitics. The run
was kept as a record, and the base variant stays the one signed off.

Next: estimate parasitics from the incremental global route before
``repair_design``, and run a second round (extraction, ``repair_timing``) on the
routed result before writing it; give the router 8 threads.
