Feltwort-XBAR power grid
========================

The block is fed from a flip-chip bump array over its whole area. Each
row-group partition is a hardened block whose M8 straps are its supply pins,
and the top joins them from M9 straps that run over the whole die and take
the bumps. These notes derive the die outline, the bump map, the strap widths
of both levels and the split of the IR-drop limit between them. The scripts
are ``flow/power/bump_map.py`` (bump map and feed points),
``flow/power/xbar_rowgroup_pdn.tcl`` and ``flow/power/xbar_top_pdn.tcl``
(grids), and ``flow/power/ir_report.py`` (drop at 1.25 times peak power).

Die and regions
---------------

The layout follows the data flow from west to east: ingress port buffers in
a west margin, the four partitions stacked along the west edge, a corridor
for the clock trunk and the links' vertical runs, and the top's region with
its 32 queue macros and the egress logic at the east edge.

==================  ========  ========  ========  ========
Region              x (um)    y (um)    width     height
==================  ========  ========  ========  ========
Die                 0         0         367.7     237.0
``u_rowgroup3``     10.032    28.416    233.658   43.74
``u_rowgroup2``     10.032    78.432    233.658   43.74
``u_rowgroup1``     10.032    128.448   233.658   43.74
``u_rowgroup0``     10.032    178.464   233.658   43.74
Corridor            243.690   0         8.0       237.0
Top region          251.690   0         116.010   237.0
==================  ========  ========  ========  ========

- The partition is 160 rows (43.2 um) with one row of margin, 43.74 um in
  all, so its outer rails keep their vias. Its width, 233.658 um, comes
  from its synthesis with 5 descriptor entries at the starting utilization
  of 52%.
- The partitions stand 50.016 um apart. That is 1,042 M4 tracks and 1,042 M5
  tracks, so the M4 pins on the partition's west and east edges and the M5
  pins on its south edge land on the top's tracks in every copy. A pitch of
  exactly 50 um would put two of the four copies off the M4 grid. The
  channels between partitions are 6.276 um wide.
- The west margin of 10.032 um (209 M5 tracks) holds the ingress port
  buffers. The south margin of 28.4 um holds the test pins, the TAP and the
  clock entry, and the north margin is 15.3 um.
- The top's region needs four pairs of macros per slice (94.9 um with a 7 um
  logic column in each pair), 2.5 um at its west side and about 18 um for the
  output schedulers and egress registers at the east edge, so it is 116 um
  wide.
- The die is therefore 367.7 um wide, 1.55 times its height. The plan's
  356 um assumed a partition of 222 um, and the 12 um that the partition
  gained go straight into the die width.

Bump map
--------

The bumps are 16 um pads on a 50 um grid. There is one row at the centre of
each partition band (y = 50, 100, 150 and 200 um) and the columns alternate
VDD and VSS, starting with VDD at x = 9.4 um, so every partition copy sees
the same pattern. Eight columns fit in the die (x = 9.4 to 359.4 um), which
gives 16 bumps of each rail. The hand-off file is ``build/power/bump_map.csv``
(net, x, y and size of each bump, in die coordinates), written by
``make bump-map``.

A pad feeds a level only where it lies over that level's region, so each end
of a region is served by the nearest pad edge of each rail:

=========  =====  =========  =====================  =====================
Region     Rail   Columns    West end to pad (um)   East end to pad (um)
=========  =====  =========  =====================  =====================
Partition  VDD    3          0                      26.3
Partition  VSS    2          41.4                   76.3
Top        VDD    1          57.7                   50.3
Top        VSS    2          7.7                    0.3
=========  =====  =========  =====================  =====================

The plan asked for a column of each rail within about 30 um of both ends of
every region. With alternating columns that cannot hold at an end that lies
near the die edge: the outer column there belongs to one rail, and the other
rail's nearest column is 50 um further in. A current that flows to a region
end over a distance c from the last feed drops j c^2 r / 2, against
j L^2 r / 8 between two feeds L apart, so an end no more than 42 um from a
pad edge costs no more than the middle of a region, whose same-rail pads are
84 um apart edge to edge. Each level can afford a longer end: about 54 um at
the partition and 44 um at the top, from the drops below. The x offset of
9.4 um makes the longest end distance, taken as a share of its level's
allowance, as small as it can be (1.41 at the partition's east end, where VSS
has only two columns, and 1.31 at the top's west end for VDD). The partition
width decides this: at 233.658 um one rail has only two columns over the
partition, whatever the offset.

The partition's feed points are the points of its M8 straps under the pads
above it, 2 um apart along each strap, in the partition's own coordinates.
The top's feed points are the points of its M9 straps under the pads, 2 um
apart along each strap.
``make bump-map`` writes both into ``signoff/xbar_rowgroup_sources.toml`` and
``signoff/xbar_top_sources.toml`` from the grids in the floorplan databases,
and checks that the partitions stand where the bump map places them.

Currents
--------

The requirements give 2.5 mW for each macro at the peak workload. The
macros have no power model, so every figure below that uses this value is an
estimate.

===========  ======  ============  ==============  ===========
Level        Macros  Macro power   Logic (plan)    Per rail
===========  ======  ============  ==============  ===========
Partition    8       20 mW         25 mW           64 mA
Top region   32      80 mW         25 mW           150 mA
Die                                                406 mA
===========  ======  ============  ==============  ===========

Over the partition's width the current is about 0.27 mA per um. VDD has
three columns over the partition, each spreading about 21 mA, and VSS two,
each spreading about 32 mA, most of it along M8. The
top's bumps carry both levels: each of the 16 bumps of a rail takes about
25 mA.

Memory BIST issues one macro operation every other cycle, which is no more
than the macros' access rate at the peak workload, so BIST stays within the
analysed power.

Partition grid
--------------

=====  ==========  ==========  ==========  ==============  =====================================
Layer  Direction   Width (um)  Pitch (um)  Share per rail  Role
=====  ==========  ==========  ==========  ==============  =====================================
M1     horizontal  0.018       0.54        followpins      cell rails
M2     horizontal  0.018       0.54        followpins      cell rails
M5     vertical    0.12        2.7         4.4%            rails to the upper grid, macro pins
M6     horizontal  0.288       5.4         5.3%            M5 to M7; keeps its tracks for signals
M7     vertical    0.544       2.7         20.1%           spreads the M8 feed over the height
M8     horizontal  0.48        1.04        46.2%           supply pins, sideways current
=====  ==========  ==========  ==========  ==============  =====================================

- The partition routes signals on M1 to M6 only, so M7 and M8 carry power
  alone. Only M6 and M8 run horizontally over the macro row.
- M8 takes the sideways current. With 46.2% of M8 for each rail the strip
  is 20.0 um of metal per rail, or 0.020 ohm per um at 0.401 ohm a square.
  At the plan's 45 mW, 53.6 um from a partition end to a pad drops
  0.27 mA/um x 53.6^2 x 0.020 / 2 = 7.8 mV (1.1%), and the 84 um between
  pads 4.7 mV. The 76.3 um from the east end to the last VSS pad drops
  16 mV, over the partition's 9.8 mV, unless the logic draws less than the
  plan's estimate. The straps are 0.48 um wide, the widest that
  keeps the 40 nm spacing, so the share is the largest that M8 allows.
- The pads cover 16 of the partition's 43.2 um, so M7 spreads the feed to
  the straps outside them. At 20% per rail M7 drops about 1.2 mV over the
  13.6 um from a pad's edge to the partition's edge.
- M5 runs at twice the platform's density. On a test floorplan of the
  partition the rails between M5 straps gave 3.5 mV of drop with the
  platform's 5.4 um pitch and 1.9 mV with 2.7 um, which costs about 9% of
  the M5 tracks.
- The macros' supply pins are M4 bars across the whole macro. The M5 straps
  over the macros meet them (a macro grid with only ``add_pdn_connect``).
- The V6 arrays use a cut pitch of 0.078 um, since pdngen's default leaves
  34 nm between cuts and the kit's deck wants 45 nm. The kit's deck, run on
  two windows of the top's grid (which has the same via rules and widths),
  found only rules that stock blocks break too: M8 and M9 spacing by edge
  length, and the via-to-strap width rule under wide straps. The partition's
  grid has not been through the deck yet.

Top grid
--------

=====  ==========  ==========  ==========  ==============  =====================================
Layer  Direction   Width (um)  Pitch (um)  Share per rail  Role
=====  ==========  ==========  ==========  ==============  =====================================
M1     horizontal  0.018       0.54        followpins      cell rails
M2     horizontal  0.018       0.54        followpins      cell rails
M5     vertical    0.12        2.7         4.4%            rails to the upper grid, macro pins
M6     horizontal  0.288       5.4         5.3%            M5 to M7
M7     vertical    0.544       5.4         10.1%           M6 to M8, V7 stacks 5.4 um apart
M8     horizontal  0.48        1.04        46.2%           sideways current outside partitions
M9     vertical    0.48        1.04        46.2%           whole die, bumps, partition pins
=====  ==========  ==========  ==========  ==============  =====================================

- The top routes signals on M1 to M7. M8 and M9 carry power only.
- M8 fills the top's region, the corridor, the west margin and the channels,
  and stops at the partitions, whose M8 pins M9 meets through V8 (a macro
  grid with only ``add_pdn_connect``, cut pitch 0.114 um).
- The 1,056 link wires cross the top's macro field on M5 to M7. An M7 strap
  pair every 5.4 um takes 19 of the 84 M7 tracks there, so 77% of M7 (about
  1,400 tracks across the top's region) is left to the links' vertical runs.
- A macro draws 3.6 mA through its M4 bars, three times the current per area
  of the logic. With the platform's M5 pitch (5.4 um) and M7 straps every
  10.8 um, the top's macros dropped 25 mV at the plan's power. Halving both
  pitches brought the top to the figures below.
- The top's region has one VDD column, 57.7 um from its west end and
  50.3 um from the die's east edge. At the plan's density (0.26 mA per um of
  a 50 um band) 46.2% of M8 gives 0.26 mA/um x 57.7^2 x 0.017 / 2 = 7.4 mV
  at the west end, which is above the top's 7.0 mV.
- Each feed point is a square of its strap's width. One point per strap at
  the row's centre crowded the current near it and read 27 mV on VDD, so the
  points stand 2 um apart over the whole 16 um of each pad, as the pad's V9
  array would feed the straps.

IR split
--------

The limit is 3% of 0.70 V per rail at 1.25 times peak power, for both levels
together, since their drops add. Static drop is proportional to current, so
at the peak workload the levels share 2.4%:

- the partition 1.4% (9.8 mV), from its M8 feed points to its cells, and
- the top 1.0% (7.0 mV), from the bumps to its own cells and to the
  partitions' M8 pins.

These are the ``ir_drop_pct`` limits of the two levels. Sign-off analyses
each level at the power of the workload run. ``flow/power/ir_report.py``
reads the voltage files of both levels (sign-off's ``ir`` folders, or its
own solution of a database at a given power), scales the worst drop of each
rail by 1.25, gives its instance and location, adds the levels and fails
above 3%.

Estimates
---------

The figures below come from ``flow/power/ir_report.py`` solving placed
databases, with the plan's logic power (25 mW at each level) spread over the
cells by area, 2.5 mW for each macro and 45 mW for each partition at the
top. They are estimates until sign-off gives the workload's power. The share
is of 0.70 V, with the level's limit in brackets. The partition's figures
come from a test floorplan of its size (233.658 x 43.2 um of rows, the same
grid and feed points, the macros in one row and the cells spread evenly).

=========  =====  ===========  ============  ===================================
Level      Rail   At 1.0 (mV)  Share (%)     Worst instance and place (um)
=========  =====  ===========  ============  ===================================
Partition  VDD    7.79         1.11 (1.4)    cell near the west end
Partition  VSS    14.5         2.07 (1.4)    cell near the east end
Top        VDD    6.75         0.96 (1.0)    macro of row group 0 (258.4, 101.2)
Top        VSS    11.88        1.70 (1.0)    ``u_rowgroup2`` (127.6, 98.9)
=========  =====  ===========  ============  ===================================

- VDD over both levels at 1.25 times this power is 18.2 mV, or 2.60%, within
  the 3%. VSS is 33.0 mV, or 4.71%.
- The partition's VSS has two columns over it at this width, and its east
  end lies 76.3 um from the last VSS pad, so at the plan's logic power it
  drops 48% more than its share. A partition width a little over 50 m - 14 um
  (for example 237 um), so that the pads at both ends overlap it, would give
  each rail a pad within about 42 um of each end.
- At the top, PSM draws a hardened block's current evenly from every via on
  its pins. The partitions' M8 pins span their whole width, so the top's
  analysis carries their current sideways again, through the top's M8 in the
  channels, which the partition's own analysis already counts; that is the
  top's VSS figure. Giving the partition M8 pins only under the bump columns
  (its feed points) would make both levels count the same path once.
- The partition's figures come from the test floorplan because the
  partition's first floorplans had their core at the die's south edge, where
  pdngen removes the vias of the bottom VSS rail and cuts that rail's cells
  off. The partition is now one row taller at each edge, which keeps them;
  its placed database with that change has not been solved here yet.
