Row-group partition routing
===========================

These runs take ``xbar_rowgroup`` (RTL of ddf7aa6, unchanged since) from a
new placement through the clock tree to routing and GDS with ``make
rowgroup-final``. Three faults stopped the way and each fix is in the flow:
hold buffers on scan links, congestion in the strips above and below the
macros, and congestion over the middle macro pair once the clock tree was in.

Scan order after the tree (cts-4)
---------------------------------

cts-3 needed 3,127 hold buffers, most of them on shift links between flops on
different gated branches. ``flow/scan/reorder.tcl`` now runs in the clock
tree hook before timing repair. It keeps each chain's flops, groups them by
the clock net that reaches them and orders the groups from the latest mean
arrival to the earliest, nearest neighbour inside a group.

.. code-block:: text

   reorder.tcl: 12 chains reordered by clock arrival, 0 repair buffers removed
     chain 0: 327 flops in 42 clock groups
     ...
     chain 6: 326 flops in 85 clock groups
   clock_eco.tcl: 943 hold buffers

Strips above and below the macros (route-1)
-------------------------------------------

The first global route of cts-4 did not converge. After 20 extra iterations
45 gcells still overflowed, all horizontal and all in the strips above the
macros (y 35 to 41 um) and below them (y 0 to 2 um), over the back-to-back
macro pairs at x 77 to 94 and 123 to 140. The router then dropped the clock
root's non-default rule and started again (136, 106, 74 and 55 gcells at
iterations 5 to 20), and again. We stopped it after half an hour.

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:21 usage:22 overflow:1
     bbox = (86.6400, 39.3300) - (87.2100, 39.9000) on Layer -

The macros are 33.6 um tall in a 43.2 um core and block M1 to M4, so every
signal between the column groups crosses them on M6 or in the two strips,
which also held cells. ``floorplan.tcl`` now cuts the rows in the strips to
the macros' width, halo included (35 rows), so the strips carry wires only.
The placed trial (``make rowgroup-route-trial``, 6782c6c) then routed with no
overflow: M2 45.6%, M4 33.9%, M6 42.6%.

Over the middle macro pair (route-2, route-3)
---------------------------------------------

cts-5 is the tree on that placement: WNS +100.4 ps, hold +10.0 ps, 873 hold
buffers. Its global route overflowed again, now over the middle pair (x 120 to
142 um) at every height: 690 of 695 congested gcells at iteration 25, all
horizontal. Over a macro the gcell has 6 tracks of M6, the only horizontal
layer there, and the tree's nets with their double-spacing rule and the
repair buffers' nets used 7 or 8. The middle pair carries the ingress data to
groups 2 and 3 and the read data of groups 0 and 1 to the links, so it has the
most crossings.

M6 over a macro has no pins and no cell wiring, so the platform's derating
of 25% for pin access is more than it needs there. With M6 derated by 10%,
the trial on cts-5's database routed with no overflow (M6 40.5%). route-3 set
that in ``FASTROUTE_TCL`` and overflowed exactly as route-2 had: the platform
sources that file only at the floorplan, which stores the adjustments in the
database. route-4 sets it in ``PRE_GLOBAL_ROUTE_TCL``, and placement keeps
the platform's 25%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              199881         90745           45.40%             0 /  0 /  0
   M4              206929         72666           35.12%             0 /  0 /  0
   M6              214200         87003           40.62%             0 /  0 /  0
   Total          1085412        365761           33.70%             0 /  0 /  0

Detailed routing (route-4)
--------------------------

route-4 (85e451c) global-routed with no overflow. Its repair added 126
buffers for slew and 343 hold buffers, and the slow corner's setup slack was
+7.0 ps at that point (``FLW-0009 Clock clk slack 6.964``). Detailed routing
then ran far slower than the flow's usual 40 minutes to GDS for a block of
this size: each pass over the block took 30 to 46 minutes on 8 threads, about
4 CPU hours, and the violations fell slowly.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9513.     (iteration 0, 30 min)
   [INFO DRT-0199]   Number of violations = 1443.     (iteration 1, 46 min)
   [INFO DRT-0199]   Number of violations = 1071.     (iteration 2, 33 min)
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   Metal Spacing        5     19    234      0     37      0      5      0
   Short                0     45     43      0     18      0      1      0
   eolKeepOut           0    273     55      0     67      0      3      0

Later passes worked only around the markers and took one to four minutes
each: 148, 75, 55, 30, 27, 12, 8 and 2 violations, and none after the 26th
pass. Detailed routing took 2 h 56 min on 8 threads (21 CPU hours), for
210,900 um of signal wire. The faults that kept the first passes busy sat at
the cells' pins on M2 and M3. The likely cause is the grid: a VDD and VSS
pair of M5 straps every 2.7 um, each joined to the M2 rails of its net by a
V2 to V4 stack, which leaves about 14,000 stacks whose M3 and M4 landings
block the tracks beside the pins. We have not checked that against a
violation map.

Partial sign-off of the routed partition
----------------------------------------

The finish stage wrote ``6_final`` (ODB, GDS, netlist, SPEF), and
``make rowgroup-views`` wrote the views from it, one corner a session
(clock tree path 343 ps at SS). Two partial ``signoff run`` sessions were
started on it before the session ended, each with its own ``--out``: ``--only
timing`` and ``--only placement,macros,grid,routing,antenna,drc,lvs``. The
whole run, with the function, logic and power groups, has not been run.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   FAIL  electrical   29 of 37 items passed
           fail slew/func/SS: 83 pins over; worst place5131/A 0.2451 ns (at most 0.2)
   FAIL  clocks       13 of 20 items passed
           fail port_skew/func/SS/clk: 0.050175 ns (at most 0.05), 2 of 477 port registers over
           fail slew/func/TT: 84.574 ps (at most 60), 17 of 3914 pins over
   PASS  corners, parasitics, sdc, constrained, exceptions
   PASS  placement, grid, macros, routing, drc, lvs;  N/A antenna (no rules in the kit)

Setup slack is +4.8 ps at SS and hold slack +0.6 ps at FF, the same in every
mode (shift setup +9.0 ns at its 10 ns period). The clock reaches the
registers at 308 ps mean at SS, with 105 ps of skew. The slew misses (83 data
pins at SS, 17 clock pins at TT) and the two port registers 0.2 ps over the
port skew bar are for an ECO on the routed database. The scan shift
simulation passes on the routed netlist (12 chains of 326 and 327, 3,914
flops).

Figures
-------

==================================  =========  =========  =========
Figure                              cts-3      cts-4      cts-5
==================================  =========  =========  =========
rows in the macro strips            yes        yes        cut
scan order after the tree           location   arrival    arrival
setup WNS after repair, SS (ps)     +71.2      +52.3      +100.4
hold WS after repair (ps)           +10.0      +10.0      +10.0
hold buffers                        3,127      943        873
global route overflow (gcells)      n/a        45 (r-1)   0 (r-4)
setup WNS at global route (ps)      n/a        n/a        +7.0
hold buffers at global route        n/a        n/a        343
detailed route violations           n/a        n/a        0 (26 passes)
==================================  =========  =========  =========

The 873 hold buffers of cts-5 drive 284 further hold buffers, 235 scan
inputs, 142 data inputs, 210 other cells and 2 macro pins. The macro clock
taps lead their registers by 0.8 to 83 ps (median 36 ps), against the 50 ps
planned, because the tap list holds only buffer outputs of the tree. One
macro's read clock leads by less than 1 ps and its pins need hold padding.
