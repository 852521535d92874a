Row-group partition through placement
=====================================

Runs place-2 and place-3 of the run table build ``xbar_rowgroup`` at RTL commit
4206918 (``make ci-place ROWGROUP_RTL_COMMIT=4206918``) through synthesis, the
floorplan, the scan swap, the power grid, global placement with the chain
stitch, repair and detailed placement. Timing is at SS with ideal clocks, the
scan flops and clock gates in place, 5% derates and 30 ps of setup
uncertainty. Hold is not repaired before the clock tree.

Synthesis gave 24,864 cells (5,026 flops, 272 clock gates, 8 register files)
and 5,552 um2. SLVT cells are 14% of the netlist (3,491), under the 32% limit.
The scan swap replaced all 5,026 flops, and the stitch made 12 chains of 418
and 419 flops.

Cause and fix
-------------

An earlier run timed ``scan_en`` at 600 ps like the other control inputs, and
its tree to 5,300 scan enables was the worst path (+20 ps, five buffers). In
every sign-off mode ``scan_en`` is held by case analysis, so its budget only
sizes the flow's tree; at 100 ps it leaves the critical list.

Place-2 then left the 28.8 um column east of the last macro almost empty. The
placer keeps the link output registers next to their schedulers and puts only
the port buffers at the east pins. Place-3 narrows that column to 10.8 um and
gives the width to the ingress column (40 to 44 um) and the four group columns
(30 to 33.5 um). The worst path gained 18 ps.

==============================  =========  =========
Figure                          place-2    place-3
==============================  =========  =========
setup WNS at SS (ps)            +64.9      +83.4
TNS (ps)                        0          0
hold WS, both corners (ps)      -10.0      -11.0
global placement overflow       0.099      0.099
routing congestion estimate     1.27       1.29
cell area incl. macros (um2)    6,110      6,102
start utilization               53.8%      53.8%
global placement time           5:28       3:51
==============================  =========  =========

Worst paths
-----------

From ``make rowgroup-paths`` on place-3 (slack in ps, cells between the
registers, of which buffers):

.. code-block:: text

    83.4   4  4  error1[0]$_DFF_P_/QN -> error1[0]
    91.2   4  4  g_group[0].u_link_scheduler.link_sel$_DFF_P_/QN -> lnk0_sel
   109.2  14  5  g_group[0].u_link_scheduler.active_input_q$_DFFE_PP_/QN
                 -> g_group[0].u_link_scheduler.read_pointer_q[16]$_SDFFE_PP0P_/D
   109.6  16  5  g_group[0].u_link_scheduler.active_input_q$_DFFE_PP_/QN
                 -> g_group[0].u_link_scheduler.stored_q[26]$_SDFFE_PP0P_/D

The first two are port paths that cross the partition: ``error1`` is
registered in the ingress at the west and leaves on the east edge, 250 um
away, and group 0's link select travels from its column to the east pins. Both
are within the 370 ps that the budget leaves the partition. The worst internal
paths are all in link scheduler 0, from the registered input and output
choice through the read pointer and stored-word arithmetic, 14 to 16 cells
deep with 9 to 11 logic levels. They hold 109 ps of slack before the tree, so
the RTL needs no change for placement.

Checks
------

The floorplan check passes: 12 chains of at most 419 flops ending on
``scan_out[k]``, pins on their edges in port order, every macro's pins facing
a logic column, one macro row, M6 as the top signal layer. The early
sign-off on place-3 passes lock, taps, sdc, constrained and exceptions in all
four modes (SIGNOFF PARTIAL).

Five descriptor entries
-----------------------

Place-4 builds RTL commit ddf7aa6, which sets ``DESC_ENTRIES`` to 5, on the
core re-derived at 52% for it: 233.7 um wide, with a 40 um ingress column and
29 um group columns. Synthesis gave 20,811 cells and 3,914 flops, in 12 chains
of 326 and 327, with 22.9% SLVT cells. The start utilization is 52.7%.

==============================  =========  =========
Figure                          place-3    place-4
==============================  =========  =========
``DESC_ENTRIES``                8          5
core width (um)                 255.6      233.7
setup WNS at SS (ps)            +83.4      +84.6
worst path between registers    +109.2     +252.6
hold WS, FF (ps)                -11.0      -11.0
routing congestion estimate     1.29       1.20
cell area incl. macros (um2)    6,102      5,456
==============================  =========  =========

The worst paths of place-4 are all port paths (``error0[0]`` at +84.6 ps, the
link credits at +168 ps). Between registers the worst is the ingress header
decode into the descriptor FIFOs, 12 cells deep with 8 logic levels:

.. code-block:: text

   252.6  12  4  in_data_q[4]$_DFF_P_/QN
                 -> g_input[0].g_queue[4].u_desc_fifo.g_entry[3].words_q[9]$_DFF_P_/D

Group 3's logic column and the ingress column's south-west corner stay sparse
(picture below), since the placer draws the logic toward the ingress. The
early sign-off on place-4 passes lock, taps, sdc, constrained and exceptions
in all four modes. ``make ci-place`` took 9 minutes to the placed database
and 3 more for the checks in five modes.

What fails or was not checked
-----------------------------

- ``place_checks`` fails in every mode on one item: the VSS followpins of row
  0 lie on the die's south edge (-9 to +9 nm), and the partition grid joins
  them to nothing above (PSM-0069, 6 segments between the macros). The core
  equals the die, as the 50 um pitch needs, so the grid must reach that rail.
- Place-2 and place-3 started at 53.8%: their width of 255.6 um came from the
  first synthesis at 8 entries (5,380 um2), and the RTL grew by 3% after it.
- The congestion estimate of global placement is 1.29 over 10.6% of its tiles.
  Nothing has been routed yet, so no DRC count exists.
- Before the stock metric reports were skipped, ``ci-place`` took about 16
  minutes on 4 threads; loading 30 Liberty files in each of eleven stages
  (about 25 s each) and global placement dominate.

.. image:: xbar_rowgroup_placed.png

Place-5: the open VSS rail
--------------------------

Place-4 failed its supply check in every mode on the bottom VSS followpin:

.. code-block:: text

    [WARNING PSM-0069] Check connectivity failed on VSS.

The core filled the die, so that rail lay on the die's south edge, and pdngen
drops the vias of a followpin there. Place-5 (commit e6c1c85, built by the CI
target on a clean clone) makes the die one row taller at each edge (43.74 um)
and keeps the core at 160 rows, with the register files 2.16 um above the
die's edge, on both the row and the M4 track grids.

==============================  =========  =========
Figure                          place-4    place-5
==============================  =========  =========
VSS connectivity                open       connected
setup WNS at SS (ps)            +84.6      +75.5
hold WS at SS before the tree    not read   +11.5
global placement overflow       0.099      0.0997
routing congestion estimate     1.20       1.27
start utilization               52.7%      52.7%
==============================  =========  =========

The floorplan check, its seven bad-input cases and the early sign-off pass.
The CI layout and own-check targets took 15 minutes 44 seconds on 4 threads.
