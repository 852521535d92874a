Targeted ECO round on both levels
=================================

The partition's eco-2 and the top's top-route-2 each left a few misses that
sign-off's extraction shows and the flow's placement estimate does not: 56
data pins over the slew limit and one register-file clock gate at 202 ps in
the partition, and in the top setup at -4.2 ps, hold at -1.1 ps and 40 long
nets over the slew limit. ``flow/lib/eco_targeted.tcl`` mends exactly those on
the routed databases (doc/constraints.rst, ECO on the routed database). Both
runs used the script and settings of 1456401, with sign-off's recorded
extraction of their inputs (``build/signoff/xbar_rowgroup/parasitics`` of
eco-2, ``build/signoff/xbar_top/parasitics`` of top-route-2). The top's run
read the partition's eco-2 views written without the output load (0540628).

First tries
-----------

The first start of both runs removed the clock tree's dummy loads
(``clkload*``) as buffers that drive nothing, and was stopped; the sweep now
leaves them. The second start used the flow's margins on the targeted nets
(45% slew and 60 um in the partition, 30% and 100 um at the top) and was
stopped once its repair summary showed that it had reached only part of them:

.. code-block:: text

   partition: eco: 56 pins or ports over a slew or capacitance limit, on 24 nets
              [INFO RSZ-0038] Inserted 27 buffers in 14 nets.
   top:       eco: 40 pins or ports over a slew or capacitance limit, on 40 nets
              [INFO RSZ-0038] Inserted 28 buffers in 18 nets.

The placement estimate puts these nets far under their extraction, which is
why the flow left them. The margins went to 60% and 25 um in the partition
and 50% and 40 um at the top, where only the targeted nets can be touched.

trim-1 (partition)
------------------

``make rowgroup-trim THREADS=6`` on eco-2's routed database:

.. code-block:: text

   eco: 56 pins or ports over a slew or capacitance limit, on 24 nets
   eco: clkbuf_1_1__f_g_input\[1\].g_queue\[7\]...gated_clk (BUFx12_ASAP7_75t_L) drives nothing and is removed
   eco: clock net clknet_1_0_0_clk, 1 sinks over the limit, buffer at (130.9, 31.2)
   [INFO RSZ-0039] Resized 13 instances.
   [INFO RSZ-0038] Inserted 66 buffers in 23 nets.
   eco: 80 new or resized cells, 0 flavour swaps in place
   eco: 119 nets to route again

The two removed buffers are eco-2's clock buffers whose sinks had all moved to
copies. The register-file clock gate ``g_group[3].g_input[0].u_sram.u_read_gate``
hung on a level-1 tree net (``clknet_1_0_0_clk``) and got a buffer halfway
along that wire. The router took 2 h 20 min on 6 threads for these 119 nets
(violations 1,309, 482, 457, 2, 0). As in eco-2, 96% of the violations after
its second pass involve a clock net, mostly M2 spacing next to the rails, so
the clock nets' double-spacing rule, not the size of the change, sets the
router's time (runs/route_time.rst).

The run's make step stopped after the database was written: the script was
edited while the run was still reading it, and OpenROAD sources a script line
by line, so it read on into the edited text (``can't read "last_y"``). The
database had been written in full by then. The final report and GDS were run
again by hand with the same commands.

A partial sign-off run (``--only parasitics,electrical,clocks,slack``,
build/signoff/trim-1-timing) then found one pin left:

.. code-block:: text

   OPEN  electrical   33 of 37 items passed
         fail slew/func/SS: 1 pins over; worst _31636_/A 0.2058 ns (at most 0.2)
   PASS  slack        72 of 72 items passed

``_31636_/A`` hangs on a net (``place4473``, BUFx2) that was not a target; the
router lengthened it beside the targeted nets. ``flow/lib/eco_flavour.tcl``
now follows every ECO round: it extracts the routed database, and gives each
driver of a net still over the limit its SLVT flavour, which keeps the wires:

.. code-block:: text

   eco_flavour: 1 pins over the slew limit
   eco_flavour: place4473 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for _31636_/A (205.78)

top-eco-1 and top-eco-2 (top)
-----------------------------

``make top-eco THREADS=8`` on top-route-2's routed database, with the
partition's eco-2 views written without the output load. Both runs made the
same setup and hold repairs:

.. code-block:: text

   eco: sign-off's extraction, before, functional mode
   worst slack max 4.0
   worst slack min -12.7
   eco: round 1, 45 endpoints under 12.0 ps, worst 4.0 ps at g_output[0].u_egress.skid_data_q[75]$_DFFE_PP_/D from out0_ready
   eco: 96 cells moved to SLVT for setup
   eco: flow mode
   worst slack min -24.7
   [INFO RSZ-0046] Found 463 endpoints with hold violations.
   worst slack min 3.0

The ECO session times the ports against its own reference register, which
differs from sign-off's (one corner a session) by a few ps: top-route-2's
worst setup path reads +4.0 ps here and -4.2 ps in sign-off, hence the 12 ps
margin. Hold at FF reads -12.7 ps with sign-off's derates, where top-route-2's
run read -1.1 ps on the views with the output load, and -24.7 ps with the
flow's further 5% on the views' early arcs. The routed netlist holds 458 new
hold cells (HB4xp67, which the hold repair took because the flow's don't-use
list is set only before the slew step).

top-eco-1 repaired the 40 long nets with ``repair_design`` (117 buffers with a
40 um bound). The router took 1 h 18 min on 8 threads (2,039, 156, 0
violations). A partial sign-off run (build/signoff/top-eco-1-timing) passed
setup (+7.9 ps) and hold (+3.5 ps at FF) in every mode and clocks, and found
49 pins over the slew limit, worst 539 ps, against 40 before: the buffers sat
on the straight lines between the pins, over the partitions, and the
legaliser moved them into the channels, while the wires went round the
partitions (net7222: 407 um of route between pins 220 um apart).

top-eco-2 put those buffers on the routes instead (0b7042d):

.. code-block:: text

   eco: net7222, 407 um along its route, 8 buffers
   eco: scan_out[19], 242 um along its route, 4 buffers
   eco: 40 nets buffered along their routes with 166 buffers
   eco: 624 new or resized cells, 96 flavour swaps in place
   eco: 1122 nets to route again

The router took 1 h 13 min on 8 threads (2,508, 151, 126, then 3 and 2 for
twelve passes, then 0). The flavour step then found three pins over the limit
and mended one; the other two are driven by BUFx12f cells that are already
SLVT:

.. code-block:: text

   eco_flavour: 3 pins over the slew limit
   eco_flavour: place9271 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_SL for scan_out[46] (201.27)
   eco_flavour: still over: u_rowgroup0/scan_in[3] (226.39)
   eco_flavour: still over: place14616/A (202.26)

Neither was a target: the reroute lengthened them beside the buffered nets.
The top-eco-2 make step itself ran without the flavour step (it was added to
the recipe while the run went on), so the step, the final report and the GDS
were run by hand with the recipe's commands.

=========================================  ===================  ====================
Item (sign-off)                            top-route-2          top-eco-2
=========================================  ===================  ====================
Setup at SS, every mode                    -4.2 ps              +6.3 ps
Hold at FF                                 -1.1 ps              +3.5 ps
Pins over 200 ps at SS                     40 (worst 601 ps)    2 (worst 226 ps)
Cells (``make cell-mix``)                  49,231               49,855
SLVT share                                 5.3%                 5.4%
=========================================  ===================  ====================

top-route-2's hold was judged on views with the output load; on the views
without it, its hold at FF is -12.7 ps in the ECO session.

top-trim-1 (top, second round)
------------------------------

``make top-trim THREADS=8`` (17b96d7's recipe; the settings of top-eco-2 with
the buffer prefix ``trim``) on top-eco-2's routed database, with sign-off's
recorded extraction of it (build/signoff/xbar_top/parasitics of the run at
5464688). It buffered the two nets along their routes and repaired the few
hold paths that the extraction put inside the flow mode's 3 ps margin:

.. code-block:: text

   eco: sign-off's extraction, before, functional mode
   worst slack max 15.3
   worst slack min 3.5
   eco: 0 cells moved to SLVT for setup
   eco: 2 pins or ports over a slew or capacitance limit, on 2 nets
   eco: net14582, 172 um along its route, 3 buffers
   eco: net17666, 185 um along its route, 3 buffers
   eco: 115 new or resized cells, 0 flavour swaps in place
   eco: 226 nets to route again
   eco_flavour: 0 pins over the slew limit

Both nets had taken long detours on M2 and M3 in top-eco-2's reroute
(``net14582``, which drives ``u_rowgroup0/scan_in[3]``, ran west to the die's
edge and back). Most of the 109 new hold buffers sit on the link queues' write data
(``g_row[*].g_link[*].g_queue[*].u_queue.write_data_q``), where the flow
mode's hold was -3.2 ps with its margin. The router took 1 h 29 min on 8
threads (340, 51, 44, 3, 3, then 0 violations); its first two passes walked
the whole die for 40 and 43 minutes.
