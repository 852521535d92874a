Feltwort-XBAR plan
==================

Feltwort-XBAR is the buffered crossbar fabric of an eight-port 50G switch
chip, built in ASAP7 at 1.0 GHz. Eight ingress ports write per-crosspoint
queues in four identical row-group partitions. Each partition forwards whole
packets over four links to 32 top queues, and eight output schedulers drain
those queues onto eight egress ports. Packets of 64 to 9,216 bytes cross the
fabric whole, with no segmentation, as in "New Crossbar directly switches
Variable-Size Packets" (CARV Laboratory, ICS-FORTH, 2004), sections 2 and 3.

What is seen at the ports and registers is specified in the interface note
(Feltwort-XBAR interface). This note gives the structure, the floorplan, the
clocking and the sizes and margins behind them.

Levels
------

We build two levels. The four partitions are hardened copies of one block,
so larger family members can tile more of them.

===================  ==========================  =======  ======
Level                Module                      Cells    Macros
===================  ==========================  =======  ======
Row-group partition  ``xbar_rowgroup`` (x4)      21,000   8
Top                  ``xbar_top``                37,000   32
Total placed                                     121,000  64
===================  ==========================  =======  ======

The cell figures are the plan's estimates. The top's was 17,000 cells until
its first synthesis gave 37,149 (top-whole-1), and it was corrected to about
37,000. Its three-word egress skid buffers and the masked credit ports have
since brought it to 40,484 (top-route-2). The specification's ceiling of 34,000 cells for the top
stays, so the top is over it. Measured counts are in the README and in runs/.

Cells of the top
~~~~~~~~~~~~~~~~

The top is synthesized flat, with the partitions as black boxes. To see which
units hold its cells, we synthesize it once more with every module kept, and
with the top flow's other settings and the partition's views unchanged. A flat
synthesis of the same RTL in the same work area, run once by hand with the
hierarchy setting as the only change, gave top-route-1's synthesized netlist
cell for cell, so the other settings match (checked once, on the RTL of
ddf7aa6). The counts below are standard
cells, without the 4 partitions and the 32 register files.

=====================================================  =========  ==============  ======  =====  ===========  ======
Unit                                                   Instances  Cells each      Cells   Flops  Flops, flat  Share
=====================================================  =========  ==============  ======  =====  ===========  ======
Queue wrappers with BIST multiplexers (``xbar_sram``)  32         343             10,976  2,720  1,572        22.3%
Link receivers (``xbar_link_receiver``)                16         165             2,640   256    256          5.4%
Output schedulers (``xbar_output_scheduler``)          8          1,991 to 1,998  15,970  1,528  1,528        32.5%
Egress ports (``xbar_egress``)                         8          1,676           13,408  2,296  2,296        27.3%
Configuration unit (``xbar_config_unit``)              1          4,787           4,787   539    529          9.7%
MBIST engine (``xbar_mbist``)                          1          226             226     33     33           0.5%
TAP (``xbar_tap``)                                     1          298             298     59     59           0.6%
Reset synchronizer (``xbar_reset_sync``)               1          6               6       2      2            0.0%
BIST synchronizers (``xbar_sync``)                     2          8 to 40         48      24     24           0.1%
Glue in ``xbar_top``                                                              754     144    154          1.5%
Total                                                                             49,113  7,601  6,453        100.0%
=====================================================  =========  ==============  ======  =====  ===========  ======

With the hierarchy kept the top has 49,113 cells, 8,665 (21.4%) more than the
flat synthesis, so the shares are a better guide than the counts. The flat
synthesis merges registers that hold the same value in different modules. The
two queue wrappers of a link register the same write data and BIST state, and
the flat netlist keeps one copy (1,572 flops where the wrappers have 2,720).
The rest of the difference is 2,175 buffers at module ports and 5,342 cells of
logic that is not optimized across them. The flat flop column counts the flat
netlist's flops by the register names that it keeps.

The output schedulers, egress ports and configuration unit hold 70% of the
cells, and the queue wrappers a fifth. The egress ports grew from 1,231 to
1,676 cells each with their third skid word.

Cells added by the flow
~~~~~~~~~~~~~~~~~~~~~~~

The routed top of top-route-2 has 49,231 cells. The table follows each
synthesized cell into the routed netlist by its instance name, and sorts the
cells that the flow added by the name prefixes of the steps that added them.
Tie cells are counted by their masters instead, because the flow names each
after the cell that it drives, and most of them drive register-file pins. Tap and
filler cells are not in the netlist that the flow writes, and are not counted.

===========================================  ===========================================================  ======
Cells                                        Instance names                                               Count
===========================================  ===========================================================  ======
Synthesized cells                                                                                         40,448
Removed: buffers                                                                                          -3,393
Removed: tie cells                                                                                        -2
Removed: logic cells                                                                                      -1
Kept: unchanged                                                                                           29,697
Kept: resized                                                                                             857
Kept: clock gates resized                                                                                 64
Kept: threshold voltage changed                                                                           62
Kept: replaced by an equivalent cell                                                                      0
Kept: swapped for scan flops                                                                              6,372
Added: hold buffers                          ``hold``                                                     2,482
Added: repair buffers                        ``place``, ``wire``, ``load_slew``, ``rebuffer``, ``split``  4,629
Added: port buffers                          ``input``, ``output``                                        1,291
Added: clock tree buffers                    ``clkbuf_``                                                  949
Added: clock tree dummy loads                ``clkload``                                                  705
Added: partition clock trunk and port delay  ``partition_clock_``, ``top_clock_delay_``                   19
Added: clock buffer copies for far sinks     ``clock_reach_``                                             1
Added: scan port buffers                     ``scan_in_buffer_``, ``scan_out_buffer_``                    28
Added: copies of synthesized cells           the original's name and ``_N``                               1
Added: tie cells                             ``TIEHI``, ``TIELO`` masters                                 2,074
Routed cells                                                                                              49,231
===========================================  ===========================================================  ======

The flow removes every synthesized buffer at placement. Hold buffers and
repair buffers then make up most of the 8,783 cells that routing has over
synthesis. The hold buffers fell from 4,118 in top-route-1 to 2,482.

The top's ECO (top-eco-2, on top-route-2) adds 458 hold buffers (HB4xp67,
``hold``), 166 buffers along the routes of 40 long nets (``eco_route_``) and
one SLVT flavour swap after routing, and moves 96 cells on setup paths to
SLVT, which gives 49,855 cells (``make cell-mix``). Its second round
(top-trim-1) adds 109 hold buffers and 6 buffers along the routes of two nets
(``trim_route_``), which gives 49,970 cells and 3,049 hold buffers. The table
above was not generated again for either round.

Both tables are generated by flow/checks/cells_by_unit.py and pasted from the
output of the command below, run on the RTL of 8e90ac9, with the partition's
views from route-4. The routed and synthesized netlists are those of
top-route-2. The script counts 40,448 cells in the flat netlist, and the
flow's synthesis report gives 40,484; the difference was not traced. Without ``CELLS_NETLIST`` the
target reads the top's own routed netlist in the build folder, and the
synthesized netlist is by default the one beside the routed netlist.

.. code-block:: text

   make cells-by-unit CELLS_RTL_COMMIT=8e90ac9

Data path
---------

Partition
~~~~~~~~~

Partition k serves ingress ports 2k and 2k+1 as its inputs 0 and 1. Column
group g is outputs 2g and 2g+1.

- Each input has a boundary register, header decode and a write controller
  for its eight queues. Queue (i, o) is a fixed half of the macro for input i
  and column group g = o / 2, so each queue holds 64 words and each macro has
  one writer and one reader.
- Each queue has a descriptor FIFO of ``DESC_ENTRIES`` entries, pushed when
  the header is written, so packets cut through. An entry holds the packet's
  word count W, and its real word count R once the packet is closed.
- Each of the four link schedulers serves the four queues of its column group
  by deficit round robin on word counts, which weights the share by bytes to
  within one word. It keeps one credit counter per top queue (128 words) and
  checks, decrements and increments it in one cycle, so words leave
  back-to-back and packets follow each other with no idle cycle, except while
  the link waits for a top queue as described below.
- A packet starts only when its top queue's credit covers the smaller of W
  and 128 (review finding R2). A short packet therefore never holds the link
  half sent. When a queue's turn comes and its packet lacks that credit, the
  scheduler reserves the top queue for it. No other packet starts toward that
  top queue until the reserved one has started, while the link's other top
  queue is still served. Without the reservation, short packets that refill
  the top queue would starve a packet of 1,016 bytes or more forever.
- Each top queue's slot is filled from the two inputs in turn, and the link
  shares its time between the two slots. A side is charged for the words it
  was given only while the other side is backlogged, so an idle side earns no
  credit. An input counts as backlogged on a top queue while its FIFO head is
  valid or its packet for that queue is on the link. A packet longer than the
  queue memory leaves the FIFO empty until its sender has written the rest, so
  the slot waits for the favoured input's next header while that input still
  sends. A top queue counts as backlogged on the link while its packet is
  ready to start, or lacks credit although the top queue holds no more than
  the 16 words in flight. A packet of more than 112 words waits so for about
  seven cycles after each packet of its queue. When that queue is favoured,
  the link waits for it, idle for at most 15 cycles, and a queue whose wait
  ran out counts as idle until it starts again.
- A word's ingress credit pulse is delayed through as many flops as the link
  has stages, so the sender gets it in the cycle after the top registers the
  word (R3). A descriptor credit returns when the packet starts.
- A packet whose ``last`` comes early is completed on the link with filler
  words of zero data. Fillers return no ingress credit (R7).

Top
~~~

- Link receiver (k, g) registers link g of partition k and writes top queue
  (k, 2g) or (k, 2g + 1). Each top queue is one macro of 128 words.
- Output scheduler o serves its four top queues by deficit round robin whose
  deficit may go negative, charged when the header is read, so the top needs
  no descriptor FIFO. It reads the next header in the cycle after the last
  word of the current packet, unless it waits for the queue that it served
  last. A packet of more than about 120 words starts on its link only once the
  top queue has drained, so a queue whose sender keeps it supplied is still
  empty for about seven cycles after such a packet. The queue served last
  therefore counts as backlogged for 12 cycles after its last word. In that
  window it is raised with the filled queues when the deficits are
  replenished, and while its deficit is positive the output waits for its
  next header. Each read returns one link credit to the partition.
- The egress register has a skid buffer of three words. A fall of
  ``out{o}_ready`` finds two reads already issued (R9), and the egress frees
  a read slot only in the cycle after a word leaves, so ``out{o}_ready``
  reaches only the egress flops and never the output scheduler's read
  decision. It arrives 450 ps into the cycle, which leaves too little for
  the scheduler (top-whole-1 missed setup by 9.5 ps on that path).
- One configuration unit serves all outputs. It also counts the error pulses
  that the partitions send for malformed packets.
- The TAP, in the ``tck`` domain, starts memory BIST and reads its status.

Latency
~~~~~~~

The requirement is at most 14 cycles from the header at an ingress port to
the header at an egress port, with no contention.

=======================================================  ======
Stage                                                    Cycles
=======================================================  ======
Partition input register                                 1
Queue write request registered at the macro              1
Macro write, link scheduler decision                     1
Read request registered at the macro                     1
Macro read into the link output register                 1
Trip to the top, link receiver register                  1
Top queue write request registered at the macro          1
Macro write, output scheduler decision                   1
Macro read into the egress register                      1
Spare for retiming and the scheduler's own registers     5
Total, at most                                           14
=======================================================  ======

The measured figure is the testbench's ``max_latency_cycles``.

Credit loops
~~~~~~~~~~~~

The link credit loop is the one that sizes the top queues. A top queue read
registers one credit pulse (cycle 1), the partition's input register takes it
(cycle 2), and the counter updates (cycle 3), against a requirement of 4. A
word then needs 4 more cycles to reach the top, so the loop is 7 cycles. A
top queue of 128 words covers it many times over, and its size is set by the
start rule instead: a packet of 128 words or more starts only on an empty top
queue, so the top queue must hold at least the largest start requirement.

The ingress credit loop runs from a word's arrival at the top back to the
sender. Its length depends on the sender. A queue of 64 words holds seven
minimum-size packets (9 words each).

Descriptor entries
~~~~~~~~~~~~~~~~~~

A descriptor is freed when its packet starts, so filling a 64-word queue with
minimum-size packets needs 7 entries. The requirements allow 4 to 12, and the
plan sets ``DESC_ENTRIES`` after trial synthesis: nearest 21,000 cells per
partition among the values at which the workload run still reaches 95%
(review finding R4). Each entry costs 950 to 1,900 cells.

=======  ======  ==================================
Entries  Cells   Workload, lowest output per seed
=======  ======  ==================================
4        19,002  96.50% to 97.79%
5        20,811  95.79% to 98.11%
6        21,812  96.77% to 97.59%
7        22,765  96.73% to 98.05%
8        24,630  96.73% to 98.05%
=======  ======  ==================================

The cell counts are the partition flow's syntheses at commit ddf7aa6. The
occupancies are the workload run on the RTL with ``DESC_ENTRIES`` set to each
value, for seeds 1 to 8. Each seed's figure is the share of cycles in which
its lowest output moved a word, over 150,000 cycles after 10,000 cycles of
fill.

Five entries come nearest 21,000, and every seed stays above 95% there. We
set ``DESC_ENTRIES`` = 5. Over seeds 1 to 16 at 5 entries, a seed's lowest
output lies between 95.79% (seed 8) and 98.11% (seed 4). On the routed top
with the routed partition netlists, seeds 1 to 3 over 100,000 cycles give
95.50% at the lowest output (exit-13). The figures differ more from seed to
seed than from one entry count to the next. Seven and eight entries give the
same figures, since a sender that waits for a packet's whole
credit never has more than seven 9-word packets in a 64-word queue. A queue
with five entries holds at most five minimum-size packets (45 of its 64
words).

Throughput with long packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 95% occupancy target is measured on the peak workload, with minimum-size
packets. With 9,216-byte packets (1,153 words) a path buffers at most
64 + 128 = 192 words, and the ingress stream is committed to one packet at a
time. Each output then serves one input at a time, which is the head-of-line
model of an input-queued switch, about 62% for eight ports (R1). The
testbench reports the mixed-size figure as ``mixed_occupancy_pct``.

Clocks and modes
----------------

=========  ==========  =============  ===========  ==============
Mode       ``clk``     ``test_mode``  ``scan_en``  BIST select
=========  ==========  =============  ===========  ==============
func       1.0 ns      0              0            0
shift      10.0 ns     1              1            0
capture    1.0 ns      1              0            0
mbist      1.0 ns      0              0            1
=========  ==========  =============  ===========  ==============

``tck`` runs at 40 ns in every mode and is asynchronous to ``clk``. BIST
select and start cross from ``tck`` to ``clk`` through two-flop
synchronizers, and the status returns the same way. The ``mbist`` mode's case
analysis is set on the synchronized select at the top, and on ``mbist_en`` at
the partition.

Clock structure
~~~~~~~~~~~~~~~

- ``clk`` enters at the south edge, near the boundary between the partitions
  and the top region. A top-level trunk runs north in the corridor east of
  the partitions and feeds each partition's ``clk`` pin at the middle of its
  south edge, and the top's slices.
- Macro clock pins are taken off the tree before clock tree synthesis and
  hung on the register tree afterwards, at a tap of their own clock
  (``clk``, never ``tck``) that arrives about 50 ps ahead of the registers
  that drive the macro inputs. That meets the macros' hold requirement
  without padding buffers on their 80 timed inputs each (R12).
- Clock wires use the resistance of M5 and M6, and the router keeps clock
  nets on M4 and above (M4 to M6 in the partition, M4 to M7 at the top), so
  that the routed wires are those that the trees were built for. The trunk
  uses BUFx12 class buffers. At both levels the trees, the trunk and its
  delay stages are SLVT buffers (e5843ee, 968687c). At the top each clock
  buffer stands within 0.6 um of its rails' supply stacks (power grid
  document).
- Every clock pin, including the clock gates', the macros' and the tree
  buffers' inputs, is held to the SDC's clock-path limit of 90 ps at every
  corner. OpenSTA, and with it the sign-off command's electrical check, holds
  a propagated clock's pins only to the design-wide 200 ps, so an own check
  reads them (``make clock-slew``). At the top, before the trunk is hung,
  clock inputs over 65 ps on the placement estimate move, in groups of at
  most four, behind a buffer halfway to their driver; the ECO rounds repair
  against a bar of 80 ps on the extraction.
- The partitions' clock pins have a trunk of their own, drawn before the
  top's tree is built: an H of 11 BUFx12 buffers from a root in the corridor
  at the partitions' mid-height, through a driver for each pair, one where
  each channel meets the corridor and one under each pin, so every pin has
  the same wire length from the root. The tree builder never sees the pins:
  given them, it drove them across the partitions, which block every routing
  layer of the top (top-cts-3).
- After the tree, the trunk hangs on the clock port through a feed buffer
  beside the port, which drives the wire north to the trunk's root, and a
  chain of buffers at the port delays the top's own tree until the top's mean register arrival
  equals the partitions' (pin arrival plus the partition's mean register
  arrival, written with its views). The top's registers are then balanced to
  the partitions' registers on average, not to their latest.

Test
~~~~

- Full scan. The flow swaps flops for ``SDFH`` scan flops and stitches the
  chains by location with the project's own script. Each partition has 12
  chains and the top 14 more, 62 in all. At 12 descriptor entries a
  partition holds about 5,200 flops, or 433 per chain, under the limit of 500
  (R13). The top holds 6,372 flops since its skid buffers grew to three words,
  or 455 per chain in 14 chains; 12 chains would hold 531. The TAP and the
  synchronizer into ``tck`` are not scanned.
- Once the clock tree is built, each chain keeps its flops but is reordered by
  clock net, latest arrival first, so that a shift link rarely launches
  earlier than it captures. Most hold buffers on scan links between gated
  branches go away with it.
- Clock gates are wrappers around the kit's ``ICGx1`` cell, with the test
  enable on ``scan_en``. Each macro's read and write clocks are gated by its
  read and write enables.
- The core uses synchronous reset from a synchronized ``rst_n``, because the
  kit's scan flops have no asynchronous reset. ``test_mode`` bypasses the
  reset synchronizer.
- Memory BIST is RTL: one March C- engine per partition and one at the top.
  An engine issues one macro operation every other cycle, so no macro runs
  faster than at the peak workload and BIST stays inside the signed-off power
  (R8).

Floorplan
---------

The layout follows the data flow from west to east. Ingress enters the west
edge, egress leaves the east edge, and both keep port order.

- The partition pitch equals the bump pitch, 50 um, so every copy sees the
  same bumps. A partition is 43.2 um tall (160 rows of 0.27 um), which leaves
  6.8 um channels between partitions.
- A partition holds about 5,000 um2 of cells and macros (8 macros of 281 um2,
  about 4,300 scan flops of 0.36 um2 and 16,700 other cells of about
  0.07 um2). At the starting utilization of 52% that is about 222 um wide.
- Inside a partition the eight macros sit in one row, in four pairs by column
  group, each pair beside the logic column of its link scheduler. Ingress
  logic is at the west edge, the link output registers at the east edge, and
  control and test pins on the south edge.
- Every signal between the column groups crosses the macros. Over a macro
  only M5 and M6 are free, so M6 is the only horizontal layer there, and the
  strips above and below the macros (7.2 um and 1.4 um) carry the rest. Those
  strips hold no cells.
- The die is about 237 um tall: a south margin of about 25 um for test pins,
  the TAP and the clock entry, four 50 um bands, and a north margin of about
  12 um. It is about 1.5 times as wide, 356 um. A 10 um west margin holds the
  ingress port buffers, and an 8 um corridor east of the partitions carries
  the clock trunk and the links' vertical runs.
- The top's region, east of the partitions, is about 116 um wide, or about
  27,500 um2 for about 10,700 um2 of macros and cells. It has four slices,
  each 50 um tall and aligned with one partition band. Slice g holds the 8
  macros of outputs 2g and 2g+1 (one per row group), their link receivers, and
  the output schedulers at the east edge. Each output reads only macros in
  its own slice, and links from partition k to slice g cross ``|k - g|`` bands
  over the macro field on M5 to M7.

Power
-----

The grid, the bump map and the IR split are derived in the power note
(Feltwort-XBAR power grid). In short, the limit is 3% of 0.70 V at 1.25
times peak power, shared by the levels: 1.4% for the partition and 1.0% for
the top at 1.0 times peak (2.4%, or 3% at 1.25 times). The partition owns M8
straps as its supply pins, and the top joins them from M9 (R10). The macros
have no power model, so every IR figure that uses the 2.5 mW per macro of the
requirements is an estimate.

RTL freeze
----------

The RTL was frozen in commit ddf7aa6. A later RTL change must name its
reason (a report, a review finding or a failing test) in its commit message,
and a change for a defect seen at the ports comes with a bench check that
fails on the RTL before it.

The bench covers 100% of lines and branches at both levels (rg-rec-13,
top-rec-13), and CI holds both at 90% or more.
