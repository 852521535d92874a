Clean rebuild on a new machine (release-3)
==========================================

The build folders of every earlier run were lost when the machine was
replaced, so we started ``make signoff`` from a fresh clone of main:

.. code-block:: text

   git clone <repository> release && cd release
   make signoff THREADS=12

The clone was taken at 7120764. Later commits that touched only documents,
the bench's port declarations and the own tests were pulled into it while the
partition routed; none of them is an input of a flow stage, so make redid
nothing for them. Twelve threads were pinned for every stage, against 8 for
route-4 and 6 for the ECO rounds of eco-2 and trim-1.

Partition
---------

The partition came out the same as in the stage-by-stage runs, stage for
stage, although the thread count differed:

=====================================  ==========================  ==========================
Item                                   earlier run                 release-3
=====================================  ==========================  ==========================
Global route, slack at SS              +6.964 ps (route-4)         +6.964 ps
Global route overflow                  0                           0
Router violations, passes 1 to 4       9,513, 1,443, 1,071, 148    9,513, 1,443, 1,071, 148
Router passes to 0 violations          26 (route-4)                27 (iterations 0 to 26)
Detailed routing time                  2 h 56 min on 8 threads     2 h 2 min on 12 threads
First ECO round                        94 new or resized cells,    94 new or resized cells,
                                       150 nets (eco-2)            150 nets
ECO router, passes                     2,339, 860, 845, 11, 3, 3,  2,339, 860, 845, 11, 3, 3,
                                       0 (eco-2, 2 h 18 min on 6   0 (1 h 25 min on 12
                                       threads)                    threads)
Second round, slew and capacitance     56 pins on 24 nets          56 pins on 24 nets
                                       (trim-1)
Second round                           80 new or resized cells,    80 new or resized cells,
                                       119 nets (trim-1)           119 nets
Second round router, passes            1,309, 482, 457, 2, 0       1,309, 482, 457, 2, 0
                                       (trim-1, 2 h 20 min on 6    (1 h 26 min on 12
                                       threads)                    threads)
=====================================  ==========================  ==========================

.. code-block:: text

   [INFO FLW-0009] Clock clk slack 6.964
   [INFO DRT-0199]   Number of violations = 9513.
   [INFO DRT-0267] cpu time = 03:11:12, elapsed time = 00:16:53, memory = 9514.21 (MB), peak = 11849.31 (MB)
   [INFO DRT-0199]   Number of violations = 1443.
   [INFO DRT-0267] cpu time = 05:19:40, elapsed time = 00:29:09, memory = 10879.12 (MB), peak = 13914.89 (MB)
   ...
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 20:25:09, elapsed time = 02:01:39, memory = 10800.32 (MB), peak = 13914.89 (MB)
   eco.tcl: 94 new or resized cells
   eco.tcl: 150 nets to route again
   eco: sign-off's extraction, before, functional mode
   worst slack max 8.5
   worst slack min -0.8
   eco: 56 pins or ports over a slew or capacitance limit, on 24 nets
   eco: 80 new or resized cells, 0 flavour swaps in place
   eco: 119 nets to route again

route-4's router log was not kept, so whether its 26 passes were counted
the same way is not known. Synthesis to the clock tree took 20 minutes and
global routing 5. The partition's first ECO round started 2 h 38 min after
the clone, its second round 2 h 13 min later.

The first session ended in the second round's final report, after its
flavour step had written the database, so the GDS was missing.

Taking the run up again
-----------------------

The next session went on in the same folder, at ad90d4f. The second round's
last ORFS steps (fill, final SDC, report and GDS) ran again by their own
targets, since make would otherwise have rerouted the whole round for want of
its GDS.

The first ``make signoff-rowgroup`` then showed a fault of the flow. ORFS's
GDS merge waits on a phony prerequisite (``check-klayout``), so its
``finish`` target merged the base variant's GDS again on every call. The new
GDS was newer than sign-off's extraction of the base variant, so make started
that extraction again and would then have redone both ECO rounds, the views
and everything at the top. The run was stopped during the extraction. Since
ad90d4f, ``rowgroup-final`` and ``final-top`` ask ORFS for the report, netlist
and SDC files and merge the GDS only when it is missing or older than the
final DEF. The base variant's GDS and its extraction, both written again
from the same database, were given back the dates of the first session
(15:49 and 15:52), which is what a run without the fault would have left, and
make then found both ECO rounds up to date.

The partition's recorded run and the top's flow then ran side by side, as
the make targets ``signoff-rowgroup`` (6 threads for the checks) and
``top-trim`` (12 threads), and ``make signoff THREADS=12`` follows once both
are done. The top's synthesis and first floorplan step had run for 4 minutes
on 8 threads before the top was started again on 12.

The partition's recorded run ends SIGNOFF PASS with the figures of rg-rec:

.. code-block:: text

   signoff 1.6d: xbar_rowgroup (block, asap7)
   PASS  electrical   37 of 37 items passed, 859 s
   PASS  slack        72 of 72 items passed, 862 s
   PASS  gatesim      24 of 24 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  ir           2 of 2 items passed, 1307 s
   PASS  mutants      2 of 2 items passed, 1362 s
   SIGNOFF PASS xbar_rowgroup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +14.7 ps and hold +1.3 ps (at FF), 24,765 placed cells, IR 0.51%,
mutants 26 of 30 and 18 of 20, as in rg-rec; runs/signoff.csv came out
unchanged.

Top, first try
--------------

The top's flow on 12 threads went through synthesis, placement and the clock
tree (2,685 hold buffers, against 1,962 in top-route-2, on the views of
trim-1 instead of route-4). Global routing found no overflow (544,786 um), but
the repair after it stopped the stage:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 544786 um
   repair_design -verbose -cap_margin 20 -slew_margin 30
       23000 |     +0.0% |      13 |      73 |            33 |     29976
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING EST-0165] Exception during parasitic update: GRT-0232.
   Error: global_route.tcl, 121 GRT-0232

The congestion report names one net, 77 gcells in one column across
``u_rowgroup2`` with no capacity (the partitions block every routing layer of
the top). A scratch session that repeated the stage's steps on the same
clock tree database showed the net:

.. code-block:: text

   probe: net12307 u_rowgroup1 xbar_rowgroup mbist_start io=INPUT at 10.032 128.448
   probe: net12307 place12307 BUFx6f_ASAP7_75t_L A io=INPUT at 117.558 127.17
   probe: net12307 place12308 BUFx6f_ASAP7_75t_L Y io=OUTPUT at 117.504 77.22

The placement's repair had buffered ``mbist_start`` along its Steiner tree,
which ignores the partitions, and legalization put the two buffers in the
channels south and north of ``u_rowgroup2``. The full global route took the
detour around the partition. The repair after it resized both buffers
(BUFx3 to BUFx6f), and the incremental route of the changed net keeps to the
net's box, so it crossed the partition instead. top-route-2 had the same kind
of buffer pairs, but its repair happened not to change one.

Fix (b9e7b66): ``pre_global_route.tcl`` holds every net with pins north and
south of a partition and none beyond its ends out of the stage's repair, and
keeps the cells on those nets in place; ``post_global_route.tcl`` gives them
back. On this clock tree database that is 142 nets (among them 14
``scan_out`` ports) and 175 cells. Their slew and timing are left to the ECO,
which repairs on extracted parasitics and buffers two-pin nets along their
routed paths. The hook scripts are inputs of the top's configuration, so the
top was built again from synthesis. The build at b9e7b66 also carries the
bench's new link-share phases (0558fce), which make the partition's recorded
run stale, so the closing ``make signoff`` runs it again.

The first ``make signoff THREADS=12`` of the driver script started after the
failed top and stopped at the same error; the driver now stops when the top
fails.

Top, second try
---------------

At b9e7b66 the top was built again from synthesis to the clock tree with the
same figures (2,685 hold buffers, worst setup slack -126.11 ps in the flow's
own mode after the tree), so those stages repeat exactly. The hook held 142
nets and 175 cells, global routing again found no overflow (544,786 um), and
the repair then stopped on another error:

.. code-block:: text

   pre_global_route.tcl: 142 nets cross a partition, 175 cells on them held
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place12210/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net rowgroup_rst_n_q

The resizer stops, rather than passing the net over, when a load of a net that
it would buffer is a cell it must not touch. Since a725d91 every other signal
net of a held cell is held too (269 nets in all). Only the global routing
stage was run again, since the hook scripts are its inputs.

Top, third try
--------------

With 269 nets held, the repair of slew and capacitance passed (158 buffers on
90 nets). The setup repair then worked on the flow mode's ``scan_en`` paths
into the partitions, which sign-off times in shift mode only and which the
held nets left at -820 ps, and it removed a buffer on the reset tree:

.. code-block:: text

   pre_global_route.tcl: 142 nets cross a partition; 175 cells on them and 269 nets held
   [INFO RSZ-0038] Inserted 158 buffers in 90 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -820.773 |    -4057.3 |   -11050.7 |    704 | u_rowgroup1/scan_en
          5* |       1 |       2 |        1 |      0 |     0 |    +0.0% | -759.673 |    -3996.2 |   -11389.7 |    704 | u_rowgroup1/scan_en
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report names ``rowgroup_rst_n_q``, 77 gcells across
``u_rowgroup2``: the removal merged the buffer's nets into a held net, which
the incremental route then ran across the partition. Since bca4eb3 the stage's
setup repair only swaps flavours and sizes cells up (``SETUP_MOVE_SEQUENCE``
``vt_swap,sizeup``, no last-gasp pass), so it makes and merges no net; hold
buffers still go in before their loads.

Top, fourth try
---------------

The same limit stopped the third try with resizing alone: the setup repair
sized up cells on ``rowgroup_rst_n_q``, a held net whose own cells were free,
and the final incremental route ran it across ``u_rowgroup2`` (77 gcells,
GRT-0232). Every net with pins north and south of a partition is exposed
whenever any cell on it changes, and holding all of them and their cells
would have held most of the reset and scan trees. Since db37dff the top's
global routing stage runs no repair (``SKIP_INCREMENTAL_REPAIR``), and
``post_global_route.tcl`` lists the 142 nets routed round a partition. The top
goes from the clock tree's repair, on placement parasitics, to the detailed
router, and the ECO rounds repair it on sign-off's extraction.

A route over the partitions would remove the detours. The partition carries
only power on M7 (0.544 um straps in pairs at a 2.7 um pitch), so an abstract
that blocks M7 only at the straps would let the top cross each partition on
M7. That changes the abstract and the top's floorplan, and it was not built.

At db37dff the top went through global routing (no overflow, 544,786 um, no
repair, 142 nets listed as routed round a partition) and detailed routing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15637.
   [INFO DRT-0199]   Number of violations = 2235.
   [INFO DRT-0199]   Number of violations = 1360.
   [INFO DRT-0199]   Number of violations = 66.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   elapsed time = 01:17:04, peak 22 GB

The violations fell 15,637, 2,235, 1,360, 66, 36, 35, 35, 22, 22 and on to 0.
The run was cut off in the final report, after the report's IR line
("Percentage drop 0.49 %") and before its GDS, when the machine was
replaced. Its build folder was lost, so the routed top of release-3 has no
timing figures. The figures above are from the run's log as it was read
during the run; the log itself was lost with the folder.

Second clean rebuild (release-4)
================================

The machine was replaced again, with the release-3 build folder. release-4
is a fresh clone at b96b5d8, with one flow change against release-3: the
partition's clock tree is built without the non-default rule
(``-apply_ndr none``), which the router's passes fought on 328 root nets
(runs/route_time.rst). It is the fix named there, built for the first time
here, and the partition's routing time is the figure it is judged by.
Everything else is as at db37dff. A driver script runs, on 12 threads:

.. code-block:: text

   make rowgroup-trim THREADS=12
   make signoff-rowgroup THREADS=4   (beside)   make top-trim THREADS=12
   make signoff THREADS=12

Partition
---------

=====================================  =============================  =============================
Item                                   release-3 (a725d91 and on)     release-4 (b96b5d8)
=====================================  =============================  =============================
Hold buffers after the clock tree      (not kept)                     873
Global route, slack at SS              +6.964 ps                      +8.206 ps
Global route overflow, wirelength      0                              0, 255,349 um
Detailed routing                       2 h 2 min, 27 passes           7 min 48 s, 28 passes
First ECO round                        94 cells, 150 nets             74 cells, 112 nets
Second ECO round                       80 cells, 119 nets             77 cells, 108 nets
Synthesis to the second round's GDS    about 6 h 30 min               35 min
Recorded run                           SIGNOFF PASS, 28 checks        SIGNOFF PASS, 28 checks
Setup at SS, hold (recorded run)       +14.7 ps, +1.3 ps              +19.1 ps, +0.4 ps
Wire length, cell area                 211,346 um, 3,496.5 um2        211,551 um, 3,494.1 um2
=====================================  =============================  =============================

.. code-block:: text

   signoff 1.6d: xbar_rowgroup (block, asap7)
   PASS  electrical   37 of 37 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.019088 hold_slack_ns=0.00039 ...
   SIGNOFF PASS xbar_rowgroup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold slack of the partition is thinner than in release-3 (+0.4 ps against
+1.3 ps at FF). The partition's recorded run ran three times, the last at
39e3bc6 (rg-rec-4), since the ECO scripts, which are inputs of its second
round, changed for the top (below); the second round repeated exactly and
the figures stayed the same.

Top
---

The top was built on the partition's views of its second round, with the
clock tree without the non-default rule (3073cf9). Each try below is named
by the commit that ran it; the partition and the top's base stages repeated
exactly across them.

.. code-block:: text

   clock_eco.tcl: 3250 hold buffers
   post_global_route.tcl: 141 nets routed round a partition
   [INFO GRT-0018] Total wirelength: 547596 um      (no overflow)
   [INFO DRT-0199]   Number of violations = 16229.  ... 2400, 1488, 59, 31, ... 10, 0
   Elapsed time: 15:30.18   (detailed routing; 1 h 17 min in release-3)

1. 3073cf9: the base variant's GDS merge stopped, since the partition's GDS
   view (``views/xbar_rowgroup.gds``) is copied only by ``rowgroup-views``,
   which ``make signoff`` calls after the partition's run and which the
   driver's ``make top-trim`` did not. Since 36ce305 the top's final stage
   asks for that file.
2. 36ce305: the first ECO round stopped on a net name. Its route paths
   carry DEF escapes (``g_row\[2\]...``), which a Tcl list read drops, so
   ``findNet`` found nothing. Since 6df0b3c the fields are split by white
   space.
3. 6df0b3c: the first round's router stopped with
   ``[ERROR DRT-1231] Pin g_output\[0\].u_egress.skid_data_q\[106\]$_DFFE_PP_/SE
   does not have access point``, on a flop that the round did not touch,
   after 514 new or resized cells, 1,070 flavour swaps and 732 nets to
   route again. A second ``detailed_route`` in the same session, with that
   pin's net unrouted (0d3f8dc, tried in a scratch folder), started from the
   stopped run's 1,831 violations and kept all of them for 64 passes.
4. 39e3bc6: the top's ECO rounds route every signal net again from the
   global route's guides (``ECO_REROUTE_ALL``). The first round's router
   took 15 min 28 s (16,329, 2,293, 1,672, 64, ... 3, 0 violations), the
   second's about as long (15,923, 2,289, 1,561, 67, ... 3, 0).

The first round on sign-off's extraction of the base variant:

.. code-block:: text

   eco: sign-off's extraction, before, functional mode
   worst slack max -94.7
   worst slack min -9.5
   eco: round 1, 428 endpoints under 12.0 ps, worst -94.7 ps at u_rowgroup0/rst_n from rowgroup_rst_n_q$_DFF_P_/QN
   eco: round 2, 2 endpoints under 12.0 ps, worst -5.2 ps at u_rowgroup0/rst_n from rowgroup_rst_n_q$_DFF_P_/QN
   eco: 1070 cells moved to SLVT for setup
   eco: 147 pins or ports over a slew or capacitance limit, on 113 nets
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 99 nets buffered along their routes with 385 buffers
   eco: 514 new or resized cells, 1070 flavour swaps in place

The second round, on the extraction of the first:

.. code-block:: text

   eco: sign-off's extraction, before, functional mode
   worst slack max -221.2
   worst slack min -6.7
   eco: round 1, 5 endpoints under 12.0 ps, worst -221.2 ps at u_bist_status_sync.first_stage[0]$_DFF_P_/D from u_rowgroup0/mbist_done
   eco: round 2, 4 endpoints under 12.0 ps, worst -118.5 ps at u_bist_status_sync.first_stage[0]$_DFF_P_/D from u_rowgroup0/mbist_done
   eco: 13 pins or ports over a slew or capacitance limit, on 13 nets
   eco: 4 nets buffered along their routes with 15 buffers
   eco: 65 new or resized cells, 40 flavour swaps in place

Without the repair after global routing, the base variant came to the ECO
with 147 pins over a slew or capacitance limit and the reset and BIST nets
into the partitions up to 95 ps late. The BIST nets show the cost of the
detours: the placement's repair had buffered them along their Steiner trees,
and legalization put those buffers in the channels between the partitions,
so each segment runs round a partition end. The worst setup path of the
recorded run (below) goes from ``u_rowgroup0/mbist_done`` through
``place13268`` at (120, 176) um, round the east end of the partitions, back
west to ``place13267`` at (149, 127) um, and east again to ``place13266``,
through 14 ECO route buffers. The second round's slew repair placed its
buffers on the straight line between the pins, over the partitions, so
their wires run round them too (``wire19106``, ``wire19107``).

Recorded runs and own checks
----------------------------

``make signoff``'s top run at 39e3bc6 failed ``slack``, ``electrical`` and
``levels``. ``levels`` failed because the partition's GDS view was the copy
made before the partition's third run of its second round, whose GDS the
partition's recorded run judged (the same layout, another file). The view was
copied again, the top's trim GDS merged again, the two misses were written
to ``signoff/pending`` and the top's run repeated at 6185111 (top-rec-4):

.. code-block:: text

   signoff 1.6d: xbar_top (block, asap7)
   OPEN  electrical   25 of 37 items passed
         fail slew/func/SS: 10 pins over; worst wire19107/A 0.6439 ns (at most 0.2), wire19106/A 0.5788 ns (at most 0.2)
   OPEN  slack        80 of 84 items passed
         fail setup/func/SS: -0.12052 ns (at least 0), rowgroup_mbist_en_q$_DFF_P_/QN to u_rowgroup0/mbist_en; 4 of 16039 endpoints miss, by 0.317 ns in all
         fail setup/shift/SS: -0.11799 ns (at least 0), u_rowgroup0/mbist_done to u_bist_status_sync.first_stage[0]$_DFF_P_/D; 2 of 16100 endpoints miss, by 0.1262 ns in all
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       32 of 32 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: ... synth_cells=40448 ... setup_slack_ns=-0.12052 hold_slack_ns=0.003002 ...
   SIGNOFF OPEN xbar_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on release-4's databases (``make scan-shift-rowgroup
scan-shift-top cell-mix ir-report flat-timing``):

.. code-block:: text

   scan_shift: 3914 flops in 12 of 12 chains, 3914 SDFH scan flops in the netlist, 30 s
   SCAN SHIFT PASS
   scan_shift: 22028 flops in 62 of 62 chains, 22028 SDFH scan flops in the netlist, 283 s
   SCAN SHIFT PASS
   hold buffers 1182 / hold buffers 3396; SLVT share 15.3% / 7.0%
   partition  VDD  3.45 mV at 1.0, 4.32 at 1.25   top  VDD  5.95, 7.43
   partition  VSS  3.47 mV at 1.0, 4.34 at 1.25   top  VSS  6.39, 7.98
   VDD: 11.75 mV over the levels, 1.68% against 3%
   VSS: 12.33 mV over the levels, 1.76% against 3%
   mode     corner setup WNS ps setup TNS ps hold WHS ps hold TNS ps
   func     SS           -144.0       -245.0        22.9         0.0
   func     FF            187.3          0.0         1.3         0.0
   shift    SS            179.7          0.0        22.9         0.0
   flat timing: FAIL

Flat timing (flat-5) fails at SS on the same nets: ``rowgroup_mbist_en_q``
to ``u_rowgroup0/mbist_en_q`` -144.0 ps, ``mbist_start`` -89.2 ps and
``rst_n`` -11.8 ps into ``u_rowgroup0``.

``make exit-criteria THREADS=4`` on top-trim-2 with the release-4 partition
netlist in its four instances (Verilator, no delays, four draws of power-up
values):

.. code-block:: text

   exit_criteria: top netlist .../xbar_top/trim/6_final.v sha256 243e654c36e7
   exit_criteria: partition netlist .../xbar_rowgroup/trim/6_final.v sha256 50b19ff6f03d, 4 instances u_rowgroup0 to u_rowgroup3, 64 macros
   workload seed1 pass 1 s: OCCUPANCY out0 99.78% out1 99.78% out2 99.78% out3 99.55% out4 99.78% out5 99.78% out6 99.33% out7 99.55%
   latency seed1 pass 1 s: LATENCY largest 10 cycles of 832 packets; LATENCY smallest 10 cycles of 832 packets
   mbist,sram_fault=u_rowgroup2 seed1 pass 2 s: status 0010011111 done in 2360 to 2720 cycles
   20 of 20 runs pass
   EXIT CRITERIA PASS

The lowest output occupancy over the four draws is 99.33% and the latency 10
cycles in every draw. These runs have no delays, so they do not see the
top's setup miss.

``make handoff THREADS=8`` (handoff-4, at 8a3fd17) built the hand-off set of
both levels from release-4's final databases and read each view back:

.. code-block:: text

   readback: xbar_rowgroup 233.658 x 43.74 um, 483 pins (VDD, VSS and 481 signals) in both views
   readback: xbar_rowgroup at slow: 24721 instances, func setup 19.1 ps, hold 22.9 ps
   readback: xbar_rowgroup at fast: 24721 instances, func setup 204.7 ps, hold 0.4 ps
   readback_gds.py: .../xbar_rowgroup.gds: xbar_rowgroup 233.658 x 43.74 um, 199 cells, 44 of 44 layers with shapes, fakeregfile_128x64=8
   readback: xbar_top 367.7 x 237.0 um, 1384 pins (VDD, VSS and 1382 signals) in both views
   readback: xbar_top at slow: 50192 instances, func setup -120.5 ps, hold 22.9 ps
   readback: xbar_top at fast: 50192 instances, func setup 199.6 ps, hold 3.0 ps
   readback_gds.py: .../xbar_top.gds: xbar_top 367.7 x 237 um, 242 cells, 48 of 48 layers with shapes, xbar_rowgroup=4, fakeregfile_128x64=32

The set is that of a top that is not signed off: its setup miss stands in the
top's timing reports.

Top with channel chains (release-5)
===================================

release-5 is the release-4 clone, pulled to b3bcc22, which adds one flow
change at the top: before global placement, each partition's ``rst_n``,
``scan_en``, ``mbist_en``, ``mbist_start``, ``mbist_done`` and ``mbist_fail``
pin gets a fixed chain of three BUFx4 buffers along its own row of the
channel under the partition, from the pin to the channel's mouth in the
corridor (``flow/xbar_top/channel_chains.tcl``, doc/constraints.rst). The
cause it answers is the one of top-rec-4's misses: these pins stand in one
column 50 um apart, the placer put the top's BIST and reset registers in
that column (channel 2|3 at x = 120 um, in release-4's global placement) and
their buffers in the other channels, and every wire between two channels
went round a partition's east end. The partition's databases and views are
release-4's; its flow did not change. On 12 threads:

.. code-block:: text

   make final-top THREADS=10   (beside)   partition's recorded run, 4 threads
   make signoff THREADS=12
   make own-checks THREADS=12

The idea was judged first on release-4's placement input
(``3_2_place_iop.odb``) in a scratch folder: the chains placed, and global
placement moved the BIST and reset registers and the status synchronizer
into the corridor:

.. code-block:: text

   channel_chains.tcl: u_rowgroup0/rst_n, 130.3 um to the mouth, 3 buffers
   ...
   channel_chains.tcl: 72 fixed buffers on 24 partition pins
   rowgroup_mbist_en_q$_DFF_P_                   (247.6, 55.7) um   (release-4: (239.0, 74.3) after detailed placement)
   u_bist_status_sync.first_stage[0]$_DFF_P_     (245.6, 35.2) um   (release-4: (204.8, 27.5))

Two tries of the script failed first. With the buffers ``dont_touch`` the
placer's timing-driven repair stopped (``[ERROR RSZ-3006] Failed to insert
buffer before loads for net rowgroup_rst_n_q``, a held chain buffer as a
load of a net that it buffers); FIRM placement alone keeps the buffers from
the placer's buffer removal (3,393 buffers removed with and without
``dont_touch``).

In release-5's own detailed placement (``3_place.odb``) the three BIST and
reset registers and the ten first stages of the status synchronizer stand at
x = 244.9 to 250.2 um. At global routing, on the flow's estimate at SS in the
functional mode
(``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, a script outside
the flow):

.. code-block:: text

   post_global_route.tcl: 120 nets routed round a partition   (release-4: 141)
   [INFO GRT-0018] Total wirelength: 541735 um                  (no overflow)
   u_rowgroup0/mbist_en: slack 299.2 ps, through _71497_, place12220 and the three chain buffers
   u_bist_status_sync.first_stage[0]$_DFF_P_/D: slack 246.9 ps (1 ns bound)
   worst: g_output[5].u_egress.skid_data_q[118]$_DFFE_PP_/D -27.0 ps (the ready inputs)
   165 pins over the slew limit, on scan nets and the output ports' nets

Of the 120 nets routed round a partition, 61 end on a scan pin or port and
59 join two buffers. The detailed router took 21 min 16 s (15,502, 2,224,
1,661, 67, ... 4, 1, 0 violations). Sign-off's extraction of the base
variant, read by the first ECO round:

.. code-block:: text

   eco: sign-off's extraction, before, functional mode
   worst slack max -30.6
   worst slack min -8.1
   eco: round 1, 775 endpoints under 12.0 ps, worst -30.6 ps at g_output[4].u_egress.config_word[35]$_DFFE_PP_/D from out4_ready
   eco: 1806 cells moved to SLVT for setup
   eco: 158 pins or ports over a slew or capacitance limit, on 99 nets
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco: 83 nets buffered along their routes with 335 buffers
   eco: 383 new or resized cells, 1806 flavour swaps in place
   [INFO DRT-0267] cpu time = 02:40:09, elapsed time = 00:16:30

The BIST and reset nets into the partitions are no longer among the worst:
the worst paths are the ready inputs into the egress registers, the class
that the first full pass met at global routing. The second round, on the
extraction of the first:

.. code-block:: text

   eco: sign-off's extraction, before, functional mode
   worst slack max 29.8
   worst slack min 1.8
   eco: 0 cells moved to SLVT for setup
   eco: 3 pins or ports over a slew or capacitance limit, on 3 nets
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 3 nets buffered along their routes with 8 buffers
   eco: 9 new or resized cells, 0 flavour swaps in place
   [INFO DRT-0267] cpu time = 02:42:16, elapsed time = 00:16:33

``make signoff``'s top run on the second round (top-trim-5) at b3bcc22
ended SIGNOFF FAIL only on the two pending rows, which had nothing left
under them:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed
         fail pending/slew/*: nothing fails under the pending row xbar_top:electrical:slew/*: remove the row
   FAIL  slack        84 of 85 items passed
         fail pending/setup/*: nothing fails under the pending row xbar_top:slack:setup/*: remove the row

The own checks then ran on these databases (``make own-checks``):

.. code-block:: text

   scan_shift: 3914 flops in 12 of 12 chains, 3914 SDFH scan flops in the netlist, 20 s
   SCAN SHIFT PASS
   scan_shift: 22028 flops in 62 of 62 chains, 22028 SDFH scan flops in the netlist, 222 s
   SCAN SHIFT PASS
   mode     corner setup WNS ps setup TNS ps hold WHS ps hold TNS ps no net clk ref shift ps
   func     SS             25.0          0.0        17.3         0.0   1895              0.0
   func     FF            206.2          0.0         0.4         0.0   1895              0.0
   shift    SS            575.2          0.0        17.3         0.0   1895              0.0
   shift    FF            763.4          0.0         0.4         0.0   1895              0.0
   flat timing: PASS
   partition  VDD           3.45          4.32   0.62%  delaybuf_10_clk (49.95, 16.74)
   partition  VSS           3.47          4.34   0.62%  clkbuf_1_0_0_clk (49.95, 28.89)
   top        VDD           5.89          7.36   1.05%  clkbuf_6_34__f_clk (264.168, 159.3)
   top        VSS           6.79          8.49   1.21%  clkbuf_1_1_0_clk (311.688, 151.47)
   VDD: 11.68 mV over the levels, 1.67% against 3%
   VSS: 12.83 mV over the levels, 1.83% against 3%
   standard cells 49394, SLVT 4335 (8.8%), hold buffers 2809, 205 at register-file inputs on 163 of 4608 inputs

Flat timing (flat-6) passes in every mode at SS and FF, with hold at FF
+0.4 ps, thin. The pending rows of the top and the flat timing row were then
dropped (9978703), and both recorded runs were repeated at that commit on
the same databases, the partition's on 4 threads beside the top's on 10:

.. code-block:: text

   signoff 1.6d: xbar_rowgroup (block, asap7)
   PASS  electrical   37 of 37 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   figures: ... synth_cells=20803 ... setup_slack_ns=0.019088 hold_slack_ns=0.00039 ...
   SIGNOFF PASS xbar_rowgroup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff 1.6d: xbar_top (block, asap7)
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       32 of 32 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: ... synth_cells=40448 ... setup_slack_ns=0.028242 hold_slack_ns=0.002338 ...
   SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run is rg-rec-5 and the top's top-rec-5. The top's worst
setup path is ``out7_ready`` into ``g_output[7].u_egress.skid_data_q[112]``
(+28.2 ps at SS), its worst hold +2.3 ps at FF, and its worst slew
``u_rowgroup0/scan_in[3]`` at 199.2 ps against 200 ps, on a scan net that
still runs round the partitions. A first try of the top's run beside the
partition's stopped on ``ir`` (``macro.report: there is no file
build/signoff/xbar_rowgroup/report.json``), since the partition's run had
emptied its folder; it was stopped and repeated after the partition's run.

``make exit-criteria THREADS=4`` on top-trim-5 with the release-4 partition
netlist in its four instances:

.. code-block:: text

   exit_criteria: top netlist .../xbar_top/trim/6_final.v sha256 52b3b7358852
   exit_criteria: partition netlist .../xbar_rowgroup/trim/6_final.v sha256 50b19ff6f03d, 4 instances u_rowgroup0 to u_rowgroup3, 64 macros
   exit_criteria: workload seed1 pass 2 s: OCCUPANCY out0 99.78% out1 99.78% out2 99.78% out3 99.55% out4 99.78% out5 99.78% out6 99.33% out7 99.55%
   exit_criteria: latency seed1 pass 2 s: LATENCY largest 10 cycles of 832 packets; LATENCY smallest 10 cycles of 832 packets
   exit_criteria: mbist,sram_fault=u_rowgroup2 seed1 pass 3 s: status 0010011111 done in 2360 to 2720 cycles
   exit_criteria: 20 of 20 runs pass, summary in build/exit_criteria/final/summary.txt
   EXIT CRITERIA PASS

The lowest output occupancy over the four draws is 99.33% and the latency 10
cycles in every draw, as on release-4.

``make handoff THREADS=12`` (handoff-5, at 9978703) built the hand-off set of
both levels from these databases and their recorded runs, and read each view
back:

.. code-block:: text

   readback: xbar_rowgroup 233.658 x 43.74 um, 483 pins (VDD, VSS and 481 signals) in both views
   readback: xbar_rowgroup at slow: 24721 instances, func setup 19.1 ps, hold 22.9 ps
   readback: xbar_rowgroup at fast: 24721 instances, func setup 204.7 ps, hold 0.4 ps
   readback_gds.py: .../xbar_rowgroup.gds: xbar_rowgroup 233.658 x 43.74 um, 199 cells, 44 of 44 layers with shapes, fakeregfile_128x64=8
   readback: xbar_top 367.7 x 237.0 um, 1384 pins (VDD, VSS and 1382 signals) in both views
   readback: xbar_top at slow: 49430 instances, func setup 28.2 ps, hold 17.3 ps
   readback: xbar_top at fast: 49430 instances, func setup 207.9 ps, hold 2.3 ps
   readback_gds.py: .../xbar_top.gds: xbar_top 367.7 x 237 um, 246 cells, 48 of 48 layers with shapes, xbar_rowgroup=4, fakeregfile_128x64=32

The top's mean register arrival in its views is 532.3 ps at SS, 401.9 ps at
TT and 328.6 ps at FF.

The release bars were then run on the same databases, each into a folder of
its own (``signoff run signoff/LEVEL.toml --release --out
build/signoff/LEVEL-release``, at 9978703, 4 and 6 threads). They are a
check of these databases, not the release: its bar, one ``make signoff`` from
a clean checkout at the release commit, has not been run.

.. code-block:: text

   PASS  record       23 of 23 items passed
   SIGNOFF PASS xbar_rowgroup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2129 s
         note: the deck ran on 178 of the die's 888 windows; --seed draws others
   PASS  record       24 of 24 items passed
   SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 (release-6)
=======================

release-6 is the bar of release 1.0: one ``make signoff`` from a fresh clone
of main at da57154, into an empty build folder, on 12 threads. After it, the
exit criteria and the hand-off set were built beside the release bars of
both levels:

.. code-block:: text

   git clone <repository> release6 && cd release6
   make signoff THREADS=12                                       23:30 to 02:17, 2 h 46 min
   make exit-criteria THREADS=4   (beside)   make handoff THREADS=4
   signoff run signoff/xbar_rowgroup.toml -j 4 --release --out build/signoff/xbar_rowgroup-release
   signoff run signoff/xbar_top.toml -j 6 --release --out build/signoff/xbar_top-release

=======================================  =====================  ======================
Step                                     Partition              Top
=======================================  =====================  ======================
Synthesis to the second ECO round        37 min                 1 h 31 min
Detailed routing                         8 min 38 s             17 min 27 s
ECO rounds' detailed routing             (in the 37 min)        15 min 47 s, 15 min 7 s
Recorded sign-off run                    6 min                  about 19 min
=======================================  =====================  ======================

The sources are release-5's, whose top was built in separate calls with 10
threads, and the results are the same. The top's global route has the same
database checksum (``sha1sum .odb [0:20)`` 213eeb5decafd14dd0e1 in both), the
ECO rounds made the same edits (the second: 3 nets buffered along their
routes with 8 buffers, 9 new or resized cells, on an extraction reading
+29.8 ps and +1.8 ps), and the final netlists have the same SHA-256 at both
levels (top 52b3b7358852, partition 50b19ff6f03d). The recorded runs:

.. code-block:: text

   signoff 1.6d: xbar_rowgroup (block, asap7)
   PASS  slack        72 of 72 items passed, 81 s
   PASS  gatesim      24 of 24 items passed, 250 s
   PASS  drc          3 of 3 items passed, 273 s
   PASS  ir           2 of 2 items passed, 290 s
   PASS  mutants      2 of 2 items passed, 320 s
   figures: ... synth_cells=20803 ... setup_slack_ns=0.019088 hold_slack_ns=0.00039 ...
   SIGNOFF PASS xbar_rowgroup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff 1.6d: xbar_top (block, asap7)
   PASS  electrical   37 of 37 items passed, 204 s
   PASS  slack        84 of 84 items passed, 206 s
   PASS  gatesim      24 of 24 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  clocks       32 of 32 items passed, 469 s
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  ir           2 of 2 items passed, 951 s
   PASS  drc          3 of 3 items passed, 971 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=40448 ... setup_slack_ns=0.028242 hold_slack_ns=0.002338 ...
   SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run is rg-rec-6 and the top's top-rec-6; runs/signoff.csv
came out unchanged. The own checks in the same ``make signoff``:

.. code-block:: text

   scan_shift: 3914 flops in 12 of 12 chains, 3914 SDFH scan flops in the netlist, 20 s
   SCAN SHIFT PASS
   scan_shift: 22028 flops in 62 of 62 chains, 22028 SDFH scan flops in the netlist, 237 s
   SCAN SHIFT PASS
   func     SS             25.0          0.0        17.3         0.0   1895              0.0
   func     FF            206.2          0.0         0.4         0.0   1895              0.0
   shift    SS            575.2          0.0        17.3         0.0   1895              0.0
   flat timing: PASS
   VDD: 11.68 mV over the levels, 1.67% against 3%
   VSS: 12.83 mV over the levels, 1.83% against 3%
   standard cells 49394, SLVT 4335 (8.8%), hold buffers 2809, 205 at register-file inputs on 163 of 4608 inputs

Flat timing is flat-7. ``make exit-criteria`` on top-trim-6 with the
release-6 partition netlist in its four instances:

.. code-block:: text

   exit_criteria: top netlist .../xbar_top/trim/6_final.v sha256 52b3b7358852
   exit_criteria: partition netlist .../xbar_rowgroup/trim/6_final.v sha256 50b19ff6f03d, 4 instances u_rowgroup0 to u_rowgroup3, 64 macros
   exit_criteria: workload seed1 pass 1 s: OCCUPANCY out0 99.78% out1 99.78% out2 99.78% out3 99.55% out4 99.78% out5 99.78% out6 99.33% out7 99.55%
   exit_criteria: latency ones pass 1 s: LATENCY largest 10 cycles of 832 packets; LATENCY smallest 10 cycles of 832 packets
   exit_criteria: 20 of 20 runs pass, summary in build/exit_criteria/final/summary.txt
   EXIT CRITERIA PASS

``make handoff THREADS=4`` (handoff-6) built the hand-off set of both levels
from these databases and their recorded runs, and read each view back with
the figures of handoff-5:

.. code-block:: text

   readback: xbar_rowgroup 233.658 x 43.74 um, 483 pins (VDD, VSS and 481 signals) in both views
   readback: xbar_rowgroup at slow: 24721 instances, func setup 19.1 ps, hold 22.9 ps
   readback: xbar_rowgroup at fast: 24721 instances, func setup 204.7 ps, hold 0.4 ps
   readback_gds.py: .../xbar_rowgroup.gds: xbar_rowgroup 233.658 x 43.74 um, 199 cells, 44 of 44 layers with shapes, fakeregfile_128x64=8
   readback: xbar_top 367.7 x 237.0 um, 1384 pins (VDD, VSS and 1382 signals) in both views
   readback: xbar_top at slow: 49430 instances, func setup 28.2 ps, hold 17.3 ps
   readback: xbar_top at fast: 49430 instances, func setup 207.9 ps, hold 2.3 ps

The mean register arrivals in the views are 532.3, 401.9 and 328.6 ps at
SS, TT and FF for the top, and 296.6, 222.0 and 180.2 ps for the partition.
The routed picture (``make top-final-image``) came out byte for byte as
release-5's.

The release bars on the same databases, each run into a folder of its own
(rg-rel-6 on 4 threads, top-rel-6 on 6, beside the exit criteria and the
hand-off set), pass at both levels:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 683 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS xbar_rowgroup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1801 s
         note: the deck ran on 178 of the die's 888 windows; --seed draws others
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is tagged ``v1.0`` on the commit that adds these records to
da57154. It changes only README.md, doc/integration.rst and files in
``runs/``, which no build stage and no sign-off run reads. ``make signoff
THREADS=4`` at the tag, in the same build folder, redid no flow stage and
neither recorded run (both ``report.json`` files kept their times); only
the own checks, which always run, ran again and passed, in 11 minutes.

One defect was found after this build, while the partition's surviving
mutants were analysed: a BIST select that ``trst_n`` clears within about two
``clk`` cycles of the ``tck`` edge that set it resets the partitions for one
or two cycles while ``fabric_ready`` stays high. The bench of v1.0 has no
run of this case, and v1.0's layout has it (README, open items).

Release 1.1 build (release-7), in progress
==========================================

release-7 is the build of main after v1.0: the top's BIST select fix
(01902e4), the top's trunk hung after the macro clock gates (9ac6fbc), and
the partition's clock tree work below. It runs in a fresh clone with
``make signoff THREADS=12``; the clone was pulled forward at each fix below,
and each start after the first emptied its build folder.

======  ==========  ======================================================  ================================================
Start   Commit      Partition clock tree                                    How it ended
======  ==========  ======================================================  ================================================
1       9ac6fbc     as release-6 (LVT buffers)                              stopped in the partition's second ECO round once
                                                                            the trials rg-cts-t1 to t4 (on this start's
                                                                            placement) showed what the tree's delay is made
                                                                            of (runs/rowgroup_cts.rst)
2       fa6d22a     SLVT buffers; register gates as ICGx3 without subtrees  stopped after the first ECO round: hold -15.4 ps
                                                                            at FF on 4 scan links behind the round's gate
                                                                            clones (release-7-rg-2 in runs/runs.csv)
3       e5843ee     SLVT buffers; gates keep their subtrees                 first ECO round stopped by the router (below)
======  ==========  ======================================================  ================================================

The third start's partition: 770 hold buffers after the tree and 248 more
at global routing (release-6: 873 and 309), detailed routing in 686 s on 12
threads (0 violations), then the first ECO round's incremental router
stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_group\[1\].u_link_scheduler.slot_words_q\[4\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 243 DRT-1231

The flop was not one of the round's 93 new or resized cells. 592c02a gives
the partition's rounds the top's full reroute (``ECO_REROUTE_ALL``), and
5e554bb a clock buffer of its own for each port register that comes more
than 45 ps before the mean at SS: the round found five, 47.1 to 52.4 ps
early, and the old round mends only late ones (sign-off's limit is 50 ps).
``make signoff`` then went on from the first ECO round:

.. code-block:: text

   eco.tcl: eco_port_delay_0 (BUFx2_ASAP7_75t_L) ahead of port register g_input[0].g_queue[7].u_desc_fifo.g_entry[0].closed_q$_DFF_P_/CLK, 52.4 ps before the mean at SS
   eco.tcl: 98 new or resized cells
   eco.tcl: every signal net is routed again (24680 nets lose their wires)
   eco: sign-off's extraction, before, functional mode
   worst slack max 21.8
   worst slack min -5.0
   eco: after setup and hold, on the extraction (new nets without wire)
   worst slack min 3.2
   eco: 83 new or resized cells, 0 flavour swaps in place
   eco: every signal net is routed again (24772 nets lose their wires)

The partition's recorded run on that second round (rg-rec-7a) failed on
hold alone:

.. code-block:: text

   FAIL  slack        68 of 72 items passed, 71 s
         fail hold/func/FF: -0.000289 ns (at least 0), g_input[1].g_queue[7].u_desc_fifo.g_entry[4].words_q[3]$_DFF_P_/QN
           to g_group[3].u_link_scheduler.slot_words_q[14]$_DFFE_PP_/D; 1 of 8643 endpoints miss, by 0.000289 ns in all
   PASS  ir           2 of 2 items passed, 368 s
   SIGNOFF FAIL xbar_rowgroup (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +22.5 ps (rg-rec-6: +19.1), the port skew 44.6 ps, the clock
slew 43.9 ps, sign-off's mean register arrival 298.5 ps at SS (it counts the
input's driving cell), 24,530 placed cells and IR 0.52%. The second round
had repaired hold with a 3 ps margin and then routed every net again, which
lost 3.5 ps on this path; b33e557 gives it an 8 ps margin, and the second
round ran again from the same first round.

The second round at b33e557 (``make rowgroup-trim THREADS=12``, 08:10 to
08:22) read hold +8.1 ps on its estimate before routing every net again
(94 new or resized cells). The partition's recorded run on it, rg-rec-7
(``make signoff-rowgroup THREADS=3``, beside the top's flow), passes:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 515 s
   PASS  clocks       20 of 20 items passed, 853 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 985 s
   SIGNOFF PASS xbar_rowgroup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ===============  ===============
Figure                                      rg-rec-6         rg-rec-7
==========================================  ===============  ===============
setup at SS                                 +19.1 ps         +25.6 ps
hold at FF                                  +0.4 ps          +4.9 ps
placed cells                                24,713           24,541
hold buffers (``hold`` prefix)              1,182            1,040
mean register arrival in the views, SS      296.6 ps         257.1 ps
same at TT and FF                           222.0, 180.2 ps  200.5, 170.0 ps
port skew, clock slew (sign-off)            n/a              45.1 ps, 43.1 ps
IR drop at 1.0 x peak                       0.49%            0.51%
power                                       31.2 mW          31.8 mW
mutants caught                              27 of 30, 18/20  28 of 30, 18/20
==========================================  ===============  ===============

The views' mean is the partition's own tree from an ideal edge at its pin;
sign-off's figure (297.2 ps at SS in rg-rec-7) also counts the input's
driving cell. rg-rec-6's report was lost with the earlier machine, so its
sign-off figures other than those in runs/signoff.csv are not known.
