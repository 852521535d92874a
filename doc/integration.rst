Feltwort-XBAR integration notes
===============================

Feltwort-XBAR is the crossbar fabric of the eight-port switch chip, delivered
as one hard block, ``xbar_top``, that holds four placed copies of the
hardened row-group partition ``xbar_rowgroup``. Ingress enters on the west
edge, egress leaves on the east edge, the clock, reset and test pins are on
the south edge, and the supply comes down from the bump array onto M9 over
the whole block. What is seen at the ports and registers is specified in the
interface note (Feltwort-XBAR interface), and the structure behind it in the
plan (Feltwort-XBAR plan).

This note describes release 1.2 (tag ``v1.2``). Both levels come from
release-12 and are signed off by its recorded sign-off runs (rg-rec-13 and
top-rec-13, SIGNOFF PASS), and both pass the release bars (rg-rel-13 and
top-rel-13). Every figure names the run that made it, and the records in
``runs/`` hold the tools' own lines. Figures of earlier releases that were
not measured again name their runs.

Views
-----

``make handoff`` builds the hand-off set in ``build/handoff`` from the final
databases and the recorded sign-off runs, and reads every view back once.
The set of record is handoff-12 (the record "Release 1.2 (release-12)"),
which takes the partition from release-12's second ECO round and the top
from its third (the guard variant), with their recorded sign-off runs
rg-rec-13 and top-rec-13. Earlier sets (handoff-1, handoff-3, handoff-6 and
handoff-8) are named where a figure below still comes from them.

==============  ======================================  ================================================
View            Files                                   How it is made
==============  ======================================  ================================================
GDS             ``LEVEL.gds``                           the flow's final GDS; the top's holds the
                                                        partition's four times
LEF             ``LEVEL.lef``                           ``write_abstract_lef``, with obstructions over
                                                        the whole outline on every layer in use
Liberty         ``LEVEL_SS.lib``, ``_TT``, ``_FF``      ``write_timing_model``, one corner per session
Clock arrival   ``LEVEL_SS.mean_clock_ps``, ...         mean register clock arrival from the ``clk`` pin
Netlist         ``LEVEL.v``                             the flow's final netlist
SPEF            ``LEVEL_SS.spef``, ``_TT``, ``_FF``     the sign-off run's extraction
SDC             ``LEVEL_func.sdc``, ``_shift``,         the flow's SDC in each mode, on the final
                ``_capture``, ``_mbist``                database at SS, in ps and fF
Bump map        ``block/bump_map.csv``                  ``flow/power/bump_map.py``: rail, centre and
                                                        size of every bump
Grid            ``block/grid.txt``                      read from both final databases: straps, via
                                                        rules and supply pins per level
IR report       ``block/ir_report.txt``                 ``make ir-report`` on sign-off's IR runs
Timing reports  ``block/timing/``                       sign-off's worst setup and hold paths for every
                                                        mode and corner, with a summary
==============  ======================================  ================================================

- A Liberty view is written with only its own corner loaded, because with
  several corners loaded every view gets the slow clock-to-output. The views
  carry no driving cell or output load, and no derate on their delay arcs, so
  the chip applies its own.
  ``write_timing_model`` would count a driving cell into every input arc and
  an output load into every output arc, on top of the arc's own load table.
- The partition's setup and hold arcs carry its own derates (5% late on the
  capture clock path, 5% early on the data path at hold, and the reverse at
  setup), which ``write_timing_model`` leaves out; they are added after it by
  ``flow/xbar_top/view_check_derates.py``. The top's views keep the arcs as
  ``write_timing_model`` writes them, without the top's derates: the chip must
  allow for them at the top's inputs.
- A view's clock-to-output arc is the latest arrival at its corner. The
  earliest, which hold in the chip depends on, is about 5% less, so a hold
  check on the view should derate it by a further 5% (the top's own flow does
  so).
- The three SPEF files of a level hold one extraction, because the kit's
  extraction rules have a single process corner.
- The SDC files reference every port delay to the register nearest the mean
  clock arrival at SS. At TT and FF sign-off takes that register again, so
  the read-back differs from sign-off there by up to 4.8 ps (handoff-1).
- The 64 register files are the kit's ``fakeregfile_128x64``, which has LEF
  and Liberty but no layout. Their cells in both GDS files are empty, and
  sign-off's DRC and LVS ran against their abstracts.
- Each view was read back by the tool that would use it: LEF and Liberty into
  OpenROAD (the same pins in both, the outline equal to the die), the netlist
  with each corner's SPEF and every mode's SDC into OpenROAD's timer, and the
  GDS into KLayout.

Outline and pins
----------------

The block is 367.7 x 237.0 um and the partition 233.658 x 43.74 um. The
partitions stand on a pitch of 50.016 um, which leaves 6.276 um channels
between them (Feltwort-XBAR power grid, Die and regions):

=================  ========  =========
Instance           x (um)    y (um)
=================  ========  =========
``u_rowgroup0``    10.032    178.464
``u_rowgroup1``    10.032    128.448
``u_rowgroup2``    10.032    78.432
``u_rowgroup3``    10.032    28.416
=================  ========  =========

Partition k serves ingress ports 2k and 2k + 1, and slice g of the top's
region, in the same band as partition g, serves outputs 2g and 2g + 1. Signal
pins are minimum-width pins on the die edge, on M4 at the west and east
edges and on M5 at the south edge. The places below are from the top's LEF
in handoff-1:

=====  =====  ================================================  ========================================
Edge   Layer  Ports                                             Order and place (um)
=====  =====  ================================================  ========================================
West   M4     ``in{p}_valid``, ``_data``, ``_bytes``,           port 0 at the north to port 7 at the
              ``_last``, ``_sender_ready``, ``in{p}_credit``,   south, each in its partition's band,
              ``in{p}_pkt_credit``                              y = 221.7 down to 28.9
West   M4     ``fabric_ready``                                  y = 225.2
East   M4     ``out{o}_valid``, ``_data``, ``_bytes``,          port 0 at the north to port 7 at the
              ``_last``, ``out{o}_ready``                       south, each in its slice's band,
                                                                y = 221.7 down to 28.9
South  M5     ``scan_in``, ``scan_out``                         bit 0 at the west, ``scan_in`` at
                                                                x = 12.0 to 71.5 and ``scan_out`` at
                                                                72.5 to 132.0 (60 bits each)
South  M5     ``rst_n``, ``scan_en``, ``test_mode``, ``clk``    x = 239.7, 242.7, 245.7, 247.7
South  M5     ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``    x = 267.7, 270.2, 272.7, 275.2, 277.7
All    M9     ``VDD``, ``VSS``                                  straps 0.48 um wide, 1.04 um apart,
                                                                over the whole height
=====  =====  ================================================  ========================================

The rebuilt top has 62 bits of ``scan_in`` and ``scan_out``, so the south
edge's scan pins will move.

Clock
-----

``clk`` enters on the south edge at x = 247.7 um, beside the corridor east
of the partitions. A chain of buffers at the port feeds two trees: an H
trunk of BUFx12 buffers in the corridor that reaches every partition's
``clk`` pin (the middle of its south edge) over the same wire length, and
the top's own tree. The chain delays the top's tree until the top's mean
register arrival equals the partitions' (plan, Clock structure). The block's
SDC limits every clock pin to 90 ps of slew (constraints note, Design
rules); release 1.2's clock network misses that limit at both levels, in
every mode and at every corner (Known limits and open items).

======  ================================  ==================================
Corner  Top, mean register arrival        Partition, mean register arrival
        (ps from the block's ``clk``)     (ps from its own ``clk`` pin)
======  ================================  ==================================
SS      417.8                             240.1
TT      326.5                             185.7
FF      277.6                             156.1
======  ================================  ==================================

Both columns are the ``mean_clock_ps`` files of handoff-12 (release-12's
guard variant of the top and second ECO round of the partition), written
with the Liberty views from an ideal edge at the pin. Sign-off's own figure
for the top (591.8 ps at SS in top-whole-1) also counts the BUFx2 that the block's
SDC puts on every input, the clock included. Every port budget in the
``clk`` domain counts from the top's mean register arrival. A chip register
that sends to the block or takes from it must therefore be clocked at that
instant, and the chip's tree must reach the block's ``clk`` pin that much
earlier than its own registers. The top's Liberty views give the spread
around the mean as ``min_clock_tree_path`` and ``max_clock_tree_path`` of
``clk`` (307.2 and 524.3 ps at SS for a rising edge, handoff-12).

``tck`` runs at 25 MHz, asynchronous to ``clk``. The BIST select, start and
status cross between the two through two-flop synchronizers, and the SDC
bounds each crossing to one ``clk`` period.

The top's port budgets are set in ``flow/xbar_top/xbar_top.sdc``, in ps.
Every minimum delay is 0, and the block's own timing drives the inputs with
a BUFx2 and loads the outputs with 10 fF.

================================================  =====  =====================================
Ports                                             Dir    Budget
================================================  =====  =====================================
``in{p}_valid``, ``_data``, ``_bytes``,           in     arrives 400 after the clock
``_last``, ``_sender_ready``
``in{p}_credit``, ``in{p}_pkt_credit``,           out    needed 450 before the next clock
``fabric_ready``
``out{o}_valid``, ``_data``, ``_bytes``,          out    needed 500 before the next clock
``_last``
``out{o}_ready``                                  in     arrives 450 after the clock
``scan_en``, ``test_mode``, ``scan_in``           in     arrives 500 after the clock
``scan_out``                                      out    needed 500 before the next clock
``tms``, ``tdi``                                  in     18,000 after ``tck`` (45% of 40 ns)
``tdo``                                           out    18,000 before ``tck``
``rst_n``                                         in     1,000 from the pin, no hold check
``trst_n``                                        in     10,000 from the pin, no hold check
================================================  =====  =====================================

Outside the shift mode the chains' ports are false paths, since the tester
drives and strobes them only while shifting.

Resets and flow control
-----------------------

``rst_n`` asserts asynchronously and is released through a synchronizer in
the top. ``trst_n`` resets the TAP alone and must be low at power-on. While
the core is in reset, and while memory BIST is selected, ``fabric_ready``
is low, ingress words are ignored, every ``out{o}_valid`` is low and no
credit pulse leaves. The cycle counts of each reset, and what a reset of one
domain alone does, are in the interface note (Resets).

A sender on ingress port p must:

- raise ``in{p}_sender_ready`` once it is out of its own reset and counting
  credit, and keep it high while it runs. The fabric sends credit only while
  it is high, apart from the pulses already in its port registers when it
  falls (interface, Credit counting).
- keep word and descriptor credit per charge index, send a word only against
  credit, and charge a header one credit of each kind (interface, Credit
  counting).
- hold both counts at zero and ignore credit pulses while ``fabric_ready`` is
  low. A packet that it has started when ``fabric_ready`` falls is
  abandoned, so the rest of it is never sent, and the first word after
  ``fabric_ready`` rises is a header. The fabric then grants every queue its
  full credit again (interface, Grant after reset).
- not be reset alone while the fabric runs. It would lose the credit that it
  holds, so a sender reset in traffic comes with ``rst_n``.

On egress a word is held until ``out{o}_ready`` takes it, and
``out{o}_ready`` may change in any cycle. It reaches only the egress flops,
whose skid buffer absorbs the reads already issued when it falls. The depth
of that buffer and the credit that it keeps in flight are given in the
interface note (Egress, and When credit returns). While ``fabric_ready`` is
low, ``out{o}_valid`` is low, and an egress MAC must drop a packet that it
has open.

Power
-----

The bumps are 16 um pads on a 50 um grid, one row at the centre of each
partition band (y = 50, 100, 150 and 200 um) and eight columns (x = 9.4 to
359.4 um). The rails alternate along both axes: counted from the south-west
corner from 0, the pad in column i and row j is VDD when i + j is even and
VSS otherwise, 16 pads each. ``block/bump_map.csv`` gives every pad, and the
power note tabulates them by band (Feltwort-XBAR power grid, Bump map). The
partition is signed off only for pads at these points, so the chip's bump
grid must put its pads at x = 9.4 + 50i um and y = 50 + 50j um in the
block's coordinates (Design review, row P5).

- The top's M9 straps (vertical, 0.48 um wide on a 1.04 um pitch, 46.2% of
  the layer per rail) run over the whole die and take the pads. They are the
  block's supply pins.
- Each partition's M8 straps (horizontal, the same width and pitch) are its
  supply pins, and M9 meets them through V8 arrays. The top's own M8 fills
  its region, the corridor, the west margin and the channels.
- In each band one rail has its pad in a column, and the other comes down
  M9 from the pads 50 um north and south, so each partition is fed with both
  rails at each of the five columns over it. The northmost and southmost
  bands get the other rail from one side only.
- M8 and M9 carry power only. The partitions route signals on M1 to M6 and
  the top on M1 to M7.

The limit is 3% of 0.70 V per rail at 1.25 times the peak workload's power,
for both levels together. Static drop scales with current, so at the
workload's power the partition has 1.4% (9.8 mV), from its M8 feed points
to its cells, and the top 1.0% (7.0 mV), from the pads to its own cells and
to the partitions' M8 pins (power note, IR split).

The figures of record are ``make ir-report`` on sign-off's IR runs of the
routed databases with the present pads, ir_rowgroup_1 (route-4) and
ir_top_3 (top-route-1), as copied into handoff-1 (the record "Static IR
drop: ir_rowgroup_1 and ir_top_3"):

=========  =====  ===========  ============  ==========================================
Level      Rail   At 1.0 (mV)  At 1.25 (%)   Worst place (um, in the level)
=========  =====  ===========  ============  ==========================================
Partition  VDD    3.57         0.64          clock tree buffer at (49.95, 16.74)
Partition  VSS    3.48         0.62          clock tree buffer at (49.95, 28.89)
Top        VDD    5.70         1.02          register file at (305.932, 200.544)
Top        VSS    5.92         1.06          register file at (305.932, 51.12)
Both       VDD                 1.66          against 3%
Both       VSS                 1.68          against 3%
=========  =====  ===========  ============  ==========================================

At the workload's power each level is within its share: the partition at
0.51% of its 1.4%, and the top at 0.85% of its 1.0%. The top's worst places
are register files in the northmost and southmost bands, where the rail
without a pad in the band comes down M9 from one side only (power note,
Results). These figures rest on:

- the power of the sign-off runs on the workload: 31.2 mW for a partition
  and 232.9 mW for the die.
- 2.5 mW for each register file, the requirements' figure, because the
  macros have no power model. The figures are estimates.
- static analysis with ideal supplies at the feed points under the pads.
  The top's analysis draws each partition's current at one node at its
  centre. It counts the partition's M8 from the band's pad to that node at
  both levels, and it can under-report the drop at the partition's outer
  feed columns (Design review, row P1, open).
- the pads as they are. No pad lies over the top's region south of
  y = 42 um or north of y = 208 um, so in each column the rail without a pad
  in the outer row comes a long way along M9 (Design review, row P2, open).
  The top's worst places are there, 1.1 mV inside its share.

The earlier pads, with the rails alternating by column only, gave 2.60% on
VDD and 3.61% on VSS over both levels (rowgroup-whole-4 and top-whole-1). No
grid was changed between the two.

Test access
-----------

The TAP follows IEEE 1149.1 and has four instructions: IDCODE, BYPASS,
MBIST_CTRL (BIST select and start) and MBIST_STATUS (done and fail of each
of the five engines). Their codes and registers are in the interface note
(Test access port). Memory BIST tests all 64 register files in parallel,
with one March C- engine in each partition and one at the top. The bench's
``mbist`` run takes 2,720 ``clk`` cycles at most, also on both routed
netlists (rowgroup-gatesim-1, top-gatesim-1).

The block has full scan with clock gating:

===========  =======================================================================
Item         Value
===========  =======================================================================
Chains       62, with ``scan_in`` and ``scan_out`` bits 12k to 12k + 11 inside
             partition k and bits 48 to 61 in the top
Lengths      12 chains of 326 or 327 flops in a partition (3,914, route-4), and
             14 of about 455 at the top (6,372, plan)
Shift        ``clk`` at 10 ns (100 MHz), ``scan_en`` = 1, ``test_mode`` = 1
Capture      ``clk`` at 1.0 ns, ``scan_en`` = 0, ``test_mode`` = 1
Functional   ``scan_en`` = 0, ``test_mode`` = 0
Not scanned  the TAP and the synchronizer into ``tck``
===========  =======================================================================

- The scan shift simulation passed through all 62 chains of the routed top
  (top-trim-1, and top-eco-2 before it), 22,028 flops with trim-1's netlist in each partition
  (``make scan-shift-top``). It checks each chain's length, not the order of
  its flops.
- ``test_mode`` bypasses the reset synchronizer, so ``rst_n`` resets the core
  directly during test.
- ``scan_en`` and ``test_mode`` change only between shift and capture, whole
  shift cycles from a clock edge. Every sign-off mode holds them by case
  analysis.
- The scan flops have only an inverted output, so each chain inverts at every
  flop (Row-group partition constraints, Scan), and a bit leaves a chain with
  an odd number of flops inverted.

Larger family members
---------------------

A larger family member stacks more copies of ``xbar_rowgroup`` along its
west edge, at the same pitch, each with its two ingress ports, four links,
12 scan chains and a BIST engine of its own. The partition itself stays as
it is, and the bump array and the top follow it:

- The pitch is 50.016 um, the bump pitch rounded up to a whole number of M4
  tracks (1,042), so the partition's west and east pins land on the top's
  tracks in every copy. Every copy stands at x = 10.032 um, a whole number
  of M5 tracks, for its south pins. Each further copy moves 16 nm against
  its pad row. Over four bands that already costs the southmost band one VDD
  strap at the edge of a pad's footprint, so a longer stack must work out
  the common feed points again (``flow/power/bump_map.py`` keeps those that
  every band shares).
- The bump array must give every band a row of pads at its centre, with the
  columns at the same x in every row, so that every copy sees the same pads
  (the first column's centre 0.632 um west of the partition's west edge).
  With the rails alternating along both axes the bands alternate which rail
  has the pad in a column, and M9 must bring the other rail from the rows
  north and south. The end bands of any stack get it from one side only.
- Every copy is fed at the same feed points, so its 1.4% share of the IR
  limit holds in every band. The top's share covers M9 and its own region,
  which grow with the stack.
- The partitions' clock trunk is an H with one branch per pair of
  partitions. More copies need a deeper H, so that every ``clk`` pin keeps
  the same wire length from the root, and the delay chain at the port is
  sized again.
- The top's queues, output schedulers and MBIST_STATUS register are sized
  for four row groups (interface, Test access port), so each member needs a
  top of its own, and its scan ports grow by 12 bits per copy.

Known limits and open items
---------------------------

Both levels are signed off in release-12, the build of main's RTL at
c7661a1 with the top's third ECO round: the partition by rg-rec-13 (setup
+54.9 ps, hold +5.0 ps) and the top by top-rec-13 (setup +37.4 ps, hold
+1.8 ps), both SIGNOFF PASS. Flat timing of release-12 passes, with +1.3 ps
of hold at FF (below). The rows below are thin margins, open rows of the
design review, runs that have not been made, and the clock-path misses.

=================================================  ==============================================  ==================
Item                                               Figure                                          Run
=================================================  ==============================================  ==================
Data slew at SS, partition                         199.9 ps, ``place5182/A`` (at most 200)         rg-rec-13
Hold, partition alone                              +5.0 ps at FF                                   rg-rec-13
Hold, flat, ``in7_sender_ready`` into              +1.3 ps at FF                                   flat-12
``u_rowgroup3``
Top cells                                          40,772 at synthesis and 49,982 routed (3,272    cell mix,
                                                   hold buffers), against a ceiling of 34,000      release-12
IR at the partitions' outer feed columns, as the   not analysed                                    none
top sees them
IR in the top's region beyond the outer pad rows   within the share in sign-off, over it in the    ir_top_3
                                                   review's mesh model
Clock-path slew, partition                         over the SDC's 90 ps on 21 clock pins in func   clock-slew-12
(``xbar_rowgroup:electrical:slew/MODE/CORNER``)    at SS, worst ``g_group[2].g_input[1].u_sram.
                                                   u_write_gate.u_icg/GCLK`` 143.4 ps; on 3 at TT
                                                   and 2 at FF, worst a read gate's CLK at 117.2
                                                   and 116.8 ps; shift reads as func at SS
Clock-path slew, top                               over the SDC's 90 ps on 105 clock pins in func  clock-slew-top-12
(``xbar_top:electrical:slew/MODE/CORNER``)         at SS, worst ``partition_clock_root/A``
                                                   168.2 ps; on 38 at TT and 39 at FF, worst
                                                   ``clkbuf_leaf_202_clk/A`` at 131.8 and
                                                   134.8 ps; shift reads as func at SS
=================================================  ==============================================  ==================

The clock-path rows come from ``make clock-slew`` on release-12's layout,
rebuilt from a clean checkout of 027bc21, whose flow, RTL and constraints
are release 1.2's. The sign-off command passes them, since it holds a
propagated clock's pins to the design-wide 200 ps only, so release 1.2's
SIGNOFF PASS does not cover the clock-path limit.

- The routed top (release-12's guard variant) with the routed partition
  netlist in each of its four instances passes the exit criteria's
  workload, latency and memory BIST runs in four draws of power-up values,
  without delays (``make exit-criteria``, exit-13; lowest output occupancy
  95.50% over 100,000 cycles of the peak workload, latency 10 cycles).
- Flat timing of both levels in one session (flat-12), with the partitions'
  own cells and wires in place of their views, passes in every mode and
  corner (setup +37.4 ps at SS, hold +1.3 ps at FF).
- The partition's views are written from release-12's second ECO round
  (trim variant). Its mean register arrival in the view session is 240.1 ps
  at SS, 185.7 ps at TT and 156.1 ps at FF. The top of release-12 was built
  and balanced on these views.
- The register files have no power model. Every IR figure uses the 2.5 mW a
  macro of the requirements and is an estimate.
