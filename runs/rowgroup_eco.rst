Partition ECO: eco-1
====================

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
