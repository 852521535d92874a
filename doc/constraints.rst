Row-group partition constraints
===============================

The partition ``xbar_rowgroup`` is timed from one SDC,
``flow/xbar_rowgroup/xbar_rowgroup.sdc``. Sign-off reads it once for each mode
and sets ``SIGNOFF_MODE``. The flow reads it with no mode, which times the
functional clock with ``scan_en`` left free, so that shift paths through the
scan inputs get hold repair as well. Times are in ps and loads in fF.

Clock and modes
---------------

There is one clock, ``clk``. The partition has no ``test_mode`` port, so the
capture mode differs from the functional mode only at the top.

=========  ========  ===========  ============
Mode       Period    ``scan_en``  ``mbist_en``
=========  ========  ===========  ============
flow       1,000     free         free
func       1,000     0            0
shift      10,000    1            0
capture    1,000     0            0
mbist      1,000     0            1
=========  ========  ===========  ============

``mbist_en`` enters through a boundary register, so its case analysis only
holds the register's input. The BIST paths are timed in every mode, which costs
nothing at this period.

Every mode has 30 ps of setup and 8 ps of hold uncertainty, and derates of 5%
early and late on cells and nets. The register file has a typical view only,
so its own delays get 10%.

Port budgets
------------

Every port of the partition is registered inside it, in both directions. A
path between the partition and the top is therefore a partition register, its
port buffer, the wire across the top and a register at the other end. All
delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival``), and the top balances its tree to the same insertion
delay, so both levels count from the same instant.

We take the pieces from the slow corner (Liberty SS at 0.63 V, LVT):

===================================================  ========
Piece                                                Delay
===================================================  ========
register clock to QN (DFFHQNx1, light load)          49
port buffer, BUFx4 into 90 um of M5                  58
repeater segment, BUFx4 and 90 um of M5 with RC      71
capture register setup                               23
setup uncertainty                                    30
===================================================  ========

A link crosses at most about 270 um of the top (three bands and the width of
the top region). With three repeater segments that is 215 ps, so the top's
share of a link path, wire plus setup, is about 240 ps. The partition's share,
register, port buffer and a short wire to the east edge, is about 120 ps. Of
the 970 ps left after uncertainty we give 600 ps to the top and 370 ps to the
partition, which leaves each side more than twice what it needs. The same split
serves the link credits, the errors, the BIST status and the control inputs,
which come from top registers near the south edge or travel as far.

The ingress ports go straight to the top's west pins. There the locked limits
allow the outside 400 ps after the clock on an input and require 450 ps before
the next edge on an output. The top adds an input or output buffer and about
15 um of wire (35 ps), which we round to 40 and 50 ps.

==================================================  =====  ===========  ======
Ports                                               Dir    Max delay    Min
==================================================  =====  ===========  ======
``in*_valid``, ``_data``, ``_bytes``, ``_last``,    in     440          0
``_sender_ready``
``in*_credit``, ``in*_pkt_credit``                  out    500          0
``lnk*_valid``, ``_sel``, ``_data``, ``error*``     out    600          0
``lnk*_credit``                                     in     600          0
``rst_n``, ``mbist_en``, ``mbist_start``            in     600          0
``scan_in``                                         in     600          0
``scan_en``                                         in     100          0
``mbist_done``, ``mbist_fail``, ``scan_out``        out    600          0
==================================================  =====  ===========  ======

The minimum delays are 0. The earliest change from the top is a register's
clock to output at the fast corner, about 15 ps after the common instant, so
an input minimum of 0 is pessimistic by that much. An output minimum of 0
asks the partition to hold its data past the edge, which covers the top
register's hold time with the shortest wire. The flow repairs hold with a
10 ps margin, which keeps the 5 ps that flat timing of both levels needs.

Every input, the clock too, is driven by a BUFx4 (the top's repeater), and
outputs carry 10 fF. The sign-off configuration states the same budgets,
drivers and loads as the partition's port limits.

``scan_en`` is held by case analysis in every sign-off mode and changes only
between shift and capture, whole shift cycles apart. Only the flow times it,
and its budget of 100 ps leaves 870 ps for its tree to the 3,900 scan flops
and 272 clock gates, which at 600 ps was the worst path of the placed partition.

Design rules
------------

Data transitions are held to 200 ps and clock transitions to 90 ps at every
corner. The clock limit at the slow corner is what keeps the clock pins under
60 ps at the typical corner. Fanout is held to 32.

The clock limit covers every pin of the clock network: the register, clock
gate and macro clock pins, and the inputs and outputs of the tree's buffers
and gates. OpenSTA applies ``set_max_transition -clock_path`` only to ideal
clocks, so once the clocks are propagated ``report_check_types`` holds their
pins to the 200 ps, and so does the sign-off command's electrical check. An
own check, ``make clock-slew`` (``flow/checks/clock_slew.tcl``), reads each
level's sign-off netlist and extraction in every mode at SS, TT and FF and
lists each clock pin over the SDC's clock-path limit; ``make
clock-slew-selftest`` shows it failing on a long clock wire and on an SDC
without that limit. At the top, before the trunk is hung, clock inputs over 65 ps on the
placement estimate get a buffer for each group of at most four, halfway to
their driver (``flow/xbar_top/clock_slew_repair.tcl``). The ECO rounds read
the clock pins on the extraction against a bar of 80 ps
(``ECO_CLOCK_PATH_SLEW_PS``) and put the sinks of each net that is over it
behind one buffer halfway to their driver.

Floorplan
---------

The partition's core is 160 rows of 0.27 um, 43.2 um tall, and the die adds
one empty row at the south and north edges, so the block is 43.74 um tall. A
followpin that lies on the die's edge loses its vias to the grid, and the
first floorplans, whose core filled the die, left the bottom VSS rail of the
core open. At the 50.016 um pitch the channels between partitions are
6.276 um wide. The synthesis at the
chosen ``DESC_ENTRIES`` of 5 gives 4,964 um2 of cells and macros, and the scan
swap adds 0.073 um2 for each of the 3,914 flops, so 5,249 um2 in all. At 52%
the core is 10,094 um2, or 233.7 um wide (4,327 sites). That is wider than the
plan's 222 um, because the cells take 5% more area than the plan's estimate
(5,249 against 5,000 um2).

The eight register files stand 2.16 um above the die's edge, on a row
boundary. That height is the first that lies on both the row grid and the M4
track grid, so their M4 pins (48 nm apart from the macro origin) stay on the
M4 tracks. Seven full-width rows run below them.
From the west:

==================  ======  =====================================================
Column              Width   Contents
==================  ======  =====================================================
ingress             40 um   input registers, header decode, write controllers
group g (4 times)   45.7    macro (1, g) mirrored, 29 um of logic, macro (0, g)
east edge           10.8    link port buffers and the registers that the placer
                            pulls to the pins
==================  ======  =====================================================

Each macro's pin edge faces the logic column of its group, and neighbouring
groups put their macros back to back, so no channel is left between macros.
Rows are cut 1.0 um beside and 0.54 um above a macro, which covers the power
grid's macro halo of 0.5 um. The macros block M1 to M4, so every signal
between the column groups crosses them on M6 or in the strips above (7.2 um)
and below (1.4 um) them. The rows in those strips are cut to the macros'
width as well, and the strips carry wires only: with cells in them the first
routed run overflowed there.

Global routing derates M2 to M5 by the platform's 25%, and M6 by 10%. Over a
macro M6 is the only horizontal layer and has no pins or cell wiring, and the
middle macro pair, which carries the ingress data of groups 2 and 3 and the
read data of groups 0 and 1, overflowed at 25% once the clock tree was in.
Signals route on M2 to M6 and the grid takes M5 to M8.

The ingress pins are on the west edge and the link and error pins on the east
edge, both in port order from the north, on M4. Control and test pins are on
the south edge on M5: the clock at the centre of group 1's logic column with
the reset and BIST pins beside it, and each chain's ``scan_in`` and
``scan_out`` near the twelfth of the width that its flops occupy.

Clock
-----

Clock wires are estimated on M5 and M6, and the tree is built of BUFx4 to
BUFx12 with a BUFx12 root, all SLVT at both levels. Global routing keeps
clock nets on M4 to M6 (``set_routing_layers -clock``), whose resistance a
micron is about half of M2's and M3's, so that the routed wires are close to
the estimate. The sixteen gates that clock the register files are taken off
the clock net before the tree is built, and sized up from the RTL's ICGx1 to
ICGx8DC SLVT: ICGx1 drives the macro's clock pin and its wire with a 380 ps
slew at the slow corner, and ICGx4 RVT still with 143 ps, over the clock
limit. After the tree each is put on the tree net within 40 um whose arrival
brings its macro pin closest to 50 ps ahead of the mean arrival at the
registers that drive that macro's pins. The macro's 50 ps input
hold is then met by the registers' clock to output, so those pins need no hold
buffers, and the read path gains the 50 ps.

Scan
----

The flow swaps each DFFHQN flop for the SDFH flop of its size and threshold
voltage before placement. Both have only QN, so the function is unchanged,
and each chain inverts at every flop. After global placement the flops are
split into 12 chains of equal length by their x position. Each chain snakes
through four columns of its slice twice, first through the flops behind clock
gates and then through the rest. After the tree each chain keeps its flops,
but they are grouped by the clock net that reaches them, and the groups run
from the latest mean arrival to the earliest. A link between groups then
launches no earlier than it captures, so it needs no hold buffer, and a link
inside a group sees the skew of one leaf net. That took the hold buffers after
the tree from 3,127 to 873. No chain ends on a synchronizer's first stage. The clock gates keep ``scan_en`` on their test enable, as the RTL
has it.

Partition control pins at the top
---------------------------------

A partition's ``rst_n``, ``scan_en``, ``mbist_en``, ``mbist_start``,
``mbist_done`` and ``mbist_fail`` pins sit on its south edge about 125 um west
of its east end, beside its ``clk`` pin, so each faces the channel under the
partition, and the same pins of the four copies stand in one column 50 um
apart. The placer measures a net by its bounding box, which takes that column
for a 50 um wire, while every wire between two channels is routed round a
partition's east end. In release-4 the placer put the top's BIST and reset
registers in the column (channel 2|3, x = 120 um) and its buffers in the other
channels, and each segment between them went round a partition: 750 ps from
``rowgroup_mbist_en_q`` to ``u_rowgroup0/mbist_en`` and 630 ps of wire from
``u_rowgroup0/mbist_done`` to the status synchronizer, the top's setup misses
of top-rec-4 (-120.5 ps and -118.0 ps) and 10 of its slew misses.

Before global placement, ``flow/xbar_top/channel_chains.tcl`` gives each of
these 24 pins a chain of three BUFx4 buffers along its own row of the channel,
from the pin to the channel's mouth in the corridor, at most 45 um apart, and
places them FIRM. The rows are 1.89 um and more under the partition, 0.54 um
apart; the clock trunk takes the row at 1.35 um. The top's logic then meets
the pins at the mouths, which stand in one column in the corridor. On
release-5's top the placer put the BIST and reset registers and the status
synchronizer in the corridor (x = 244.9 to 250.2 um after detailed
placement), and at global routing, on
the flow's estimate at SS, the path to ``u_rowgroup0/mbist_en`` had +299.2 ps
and the worst into the status synchronizer +246.9 ps. The buffers are not
``dont_touch``: the resizer then cannot buffer a net that feeds one
(RSZ-3006 on the reset net); FIRM alone kept them from the placer's buffer
removal. The partitions' scan pins are not chained; their nets from the scan
ports on the die's south edge still go round the partitions and are buffered
by the ECO rounds along their routes.

Global routing at the top
-------------------------

The top has no repair after global routing (``SKIP_INCREMENTAL_REPAIR``, set
in ``flow/xbar_top/pre_global_route.tcl``). It goes from the clock tree's
repair on placement parasitics to the detailed router, and the ECO rounds
repair it on sign-off's extraction. The partitions block every routing layer,
so a net with pins north and south of one is routed round the partition's end.
The full global route finds that detour, but the incremental routes inside
and after the repair keep close to the net. In release-3 they ran a resized
``mbist_start`` buffer pair, and later a reset net whose loads were resized or
whose buffer was removed, straight across ``u_rowgroup2`` and stopped the stage
(GRT-0232). Holding such nets out of the repair made the resizer stop instead
(RSZ-3006, a held cell as the load of a net that it would buffer).
``post_global_route.tcl`` lists the nets routed round a partition (142 in
release-3, 141 in release-4, 120 in release-5: 61 of them end on a scan pin
or port, and 59 join two buffers), which
the ECO repairs along their routed paths.

ECO on the routed database
--------------------------

``make rowgroup-eco`` runs ``flow/xbar_rowgroup/eco.tcl`` on the routed
database (the ``base`` variant's ``6_final.odb``, with sign-off's own
extraction of it, one SPEF a corner) and writes the ``eco`` variant, whose
final report and GDS the sign-off run, the views and the scan check then read.
Its thresholds sit a little inside sign-off's bars:

- A port register more than 45 ps after the mean register arrival at SS has
  its clock driver (leaf buffer or clock gate) moved one level up the tree,
  past the buffer that feeds it; a buffer left without loads is removed.
- Register clock pins over 55 ps of slew at TT, and the clock network's other
  inputs (gates, macros, tree buffers) over 80 ps at any corner, move, per
  driver, to a copy of that driver placed at their centroid (a clock gate's
  copy takes the same enables). Sizing the drivers up did not serve: the slew comes from the wire
  to a far sink (24.8 ps of wire delay to ``g_group[3].u_link_scheduler.active_q``).
- ``repair_design`` with a 25% slew and 20% capacitance margin on placement
  parasitics, then ``repair_timing -hold`` with 5 ps of margin, since the
  moved clocks shift some registers. The routed database keeps no global route
  to estimate from, and with the extraction alone the repair sized new nets on
  wire-load models (eco-1).
- Cells the ECO left alone are locked during legalisation; the nets of every
  new, resized or moved cell and every net whose pins changed are routed again
  by an incremental global route and the detailed router.

A second, targeted round (``make rowgroup-trim``, ``flow/lib/eco_targeted.tcl``)
runs on the ``eco`` variant with sign-off's extraction of it and writes the
``trim`` variant. The same script is the top's ECO (``make top-eco``, the
``eco`` variant of ``xbar_top``). It changes only what the extraction shows:

- Setup (top only): every LVT or RVT cell on a path under 12 ps of slack at SS
  in the functional mode takes the SLVT flavour of the same cell, in rounds.
  The flavours share footprint and pins, so no wire changes. The margin covers
  the few ps by which the ECO session's port reference differs from sign-off's,
  which loads one corner a session.
- Hold (top only): ``repair_timing -hold`` with 3 ps of margin on the
  extraction, in the flow's own mode, which leaves the scan and test enables
  free and so covers shift too.
- Slew and capacitance: the nets that the extraction puts over a limit at any
  corner are repaired by ``repair_design`` on placement parasitics, with every
  other net held by ``set_dont_touch``, so that a wide margin and a short
  wire-length bound reach these nets only (60% of slew and 25 um in the
  partition, 50% and 40 um at the top). The placement estimate puts these nets
  far under their extraction, and with the flow's own margins it repaired only
  about half of them. A clock sink over the limit, or over the clock-path bar
  of 80 ps at any corner, gets a buffer halfway between its driver and
  itself, one for the sinks of each net, ahead of the hold repair.
- A two-pin target net longer than 50 um along its routed wires (top only)
  gets a chain of buffers (BUFx6f, SLVT) on that route, one every 50 um or
  less. The route comes from the input database's DEF (``flow/lib/route_paths.py``). At the
  top these nets run from the south edge round the partitions to their pins,
  and ``repair_design`` put its buffers on the straight line over the
  partitions, which legalisation then scattered into the channels
  (top-eco-1).
- Buffers that drive nothing, left by the first round, are removed. The clock
  tree's dummy loads (``clkload*``) stay.

After the round's routing, ``flow/lib/eco_flavour.tcl`` extracts the routed
database and gives the driver of each net still over the slew limit the SLVT
flavour of the same cell, which keeps the wires. The reroute can lengthen a
net beside the targeted ones (trim-1: one pin at 205.8 ps). The extraction
runs in a session of its own, because the extractor rewrites the database's
wires in a form whose GDS stream lost three M2 stubs.

The top takes the same round twice. The second (``make top-trim``) runs on
the ``eco`` variant with sign-off's extraction of it and writes the ``trim``
variant, which sign-off reads. Its new buffers are named with the prefix
``trim`` (``ECO_NAME_PREFIX``), so that no name of the first round is made
again. In top-trim-1 it buffered the two nets that the first round's reroute
had lengthened, along their new routes.

A third round at the top (``make top-guard``) runs on the ``trim`` variant with
sign-off's extraction of it and writes the ``guard`` variant, which sign-off
reads. Both earlier rounds route every signal net again
(``ECO_REROUTE_ALL``), and each such reroute moved nets that its input had
under the limit: release-11's second round mended its two targets and left
``place12760/A`` at 204.3 ps (14 ps over its value in the round's input) and
``u_rowgroup1/scan_in[11]`` at 200.6 ps (2.7 ps over). The third round
therefore lowers the design's slew limit by ``ECO_SLEW_GUARD_PS`` (10 ps) in
its own sessions only (``flow/xbar_top/eco_guard.sdc``), so that it repairs
every pin within that band of the limit as well as those over it, and it
routes again only the nets it touches. Its other settings are the top's
rounds'. Sign-off and the views read ``flow/xbar_top/xbar_top.sdc``.

Since every other net keeps its wires, the third round's detailed routing can
stop with DRT-1231 (a pin without access point) on a net that the round did
not touch. ``flow/lib/eco_access_retry.sh`` then lists the stop's pins,
``flow/lib/eco_unroute.tcl`` removes their nets' wires from the round's
input database, and the round starts again, at most four times in all; any
other stop fails the round.

Note that OpenROAD sources a script line by line, so a script must not be
edited while a run is reading it.

Views for the top
-----------------

The LEF abstract's obstructions cover the whole outline on every layer, so
the placed and the routed partition give the same view and the top can be
built before the partition is routed.

The top reads the partition through a LEF abstract and one Liberty view per
corner (SS, TT, FF), each written by ``write_timing_model`` in a session with
only that corner loaded. With several corners loaded every view gets the slow
clock-to-output, which would hide hold misses at the top. The views are
written from the SDC with ``ROWGROUP_VIEW`` set, which leaves out the driving
cell, the output load and the derates. ``write_timing_model`` counts the
driving cell into every input arc and the SDC's output load into every output
arc on top of the arc's own load table, and the top applies its own derates to
the view's arcs. The 10 fF output load had put 13 ps on every clock-to-output
arc of the FF view (27 ps at SS), which hid hold misses from the top's
sign-off that flat timing found (flat-3). Each session also writes the
partition's mean register clock arrival at its corner, which the top's clock
trunk is balanced to.

``write_timing_model`` ignores ``set_timing_derate``, so an input's setup and
hold arcs, as it writes them, hold the partition's clock and data paths
underated, and no derate of the top reaches a check arc. In release-8 the top's
sign-off read +9.0 ps of hold at ``in4_data[44]`` into ``u_rowgroup2`` where
flat timing read -3.0 ps (flat-8): inside the partition the capture clock path
(180 ps at FF) is 5% late and the data path (59 ps) 5% early. The view session
(``flow/xbar_top/abstract.tcl``) therefore finds each input's worst slack for
each data edge and check, launched at the ideal clock edge, once with the
view's constraints and once with the partition's own derates (the SDC read
again without ``ROWGROUP_VIEW``, its driving cell and load held out).
``flow/xbar_top/view_check_derates.py`` checks that every arc equals its worst
underated slack's constraint (arc plus slack is one constant for each check and
clock) and adds the underated slack less the derated one to the arc. On
release-8's partition that added 10.6 to 14.2 ps to the hold arcs at FF and
16.8 to 23.1 ps at SS, and the top read with the corrected fast view gave
-3.05 ps at ``in4_data[44]``, as flat timing did. The view's clock-to-output
arcs are left as written: the top derates them like any cell's.

A view's clock-to-output arc is the latest arrival at its corner. The earliest,
which hold at the top depends on, is about 5% less (252.6 ps in the FF view
against 242.7 ps of earliest arrival at ``error0[1]`` with 1.4 fF, the
partition alone). Sign-off derates the view like any other cell, and flat
timing sees the partitions' own cells. The top's SDC in the flow's own mode
therefore derates the view's early arcs by a further 5% (0.9025 in all), so
that the flow's hold repair at the top aims at the earliest arrival.

Flat timing
-----------

``make flat-timing`` times both levels together, one sta session for each
sign-off mode at SS and FF. Each session links ``xbar_top`` from the
``layout/final.v`` of the top's and the partition's sign-off runs, reads the
top's extraction, and reads the partition's extraction once for each of the
four copies with ``read_spef -path``. The top's SDC is then read in the
session's mode. Paths between the levels run through the partitions' own cells
and wires instead of their Liberty views.

================  ====================================================
Input             Source
================  ====================================================
netlists          each sign-off run's ``layout/final.v``
parasitics        each sign-off run's ``parasitics/SS.spef``, ``FF.spef``
constraints       ``flow/xbar_top/xbar_top.sdc`` with ``SIGNOFF_MODE``
clock reference   the top run's ``timing/MODE/CORNER/sta.tsv``
================  ====================================================

The top's port budgets are defined at the top's boundary, so the flat session
gives the ports exactly the constraints and the clock reference of the top's
own sign-off run. In that run the partitions are views, and
``at_mean_arrival`` picks the register nearest the mean clock arrival of the
top's registers. In a flat session the same helper would average over the
partitions' registers as well and move the reference of every port, which
alone made the egress ready inputs miss hold in flat-1. The session therefore
replaces ``at_mean_arrival``, once the SDC has sourced it, by the pin that the
top's sign-off run recorded for the same mode and corner, and fails if the
record has no pin for a clock that the SDC asks for. It also reports the
pin's clock arrival against the recorded one.

Every driver must have parasitics. The clock tree's dummy loads (``clkload*``,
629 at the top and 311 in each partition copy) have an output pin but no
output net, so no extraction holds them, and ``report_parasitic_annotation``
lists them as unannotated. The session gives each of them a zero pi model,
which is the load it drives. Any other driver without parasitics, any driver
whose extracted network misses one of its loads, and any line of the report
that the script does not read then fail the session.

``make flat-timing-selftest`` runs the session on a small top with four copies
of a one-register partition. It must pass on their own extractions, and must
fail with the top's extraction read into the partition copies and with a
record that has no reference for ``clk``.
