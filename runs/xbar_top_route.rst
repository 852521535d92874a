Top routing
===========

top-route-2
-----------

The top built again from synthesis at 8e90ac9 (``make synth-top floorplan-top
place-top cts-top grt-top`` and then ``make route-top``, 8 threads), for the
changed RTL (three-word egress skid buffers with ``out{o}_ready`` kept to the
egress flops, ingress credits masked by ``fabric_ready``, 14 scan chains of
the top's own) and the changed flow (partition abstract fixed to its outline,
repair margins of 30% on slew and 20% on capacitance, far clock sinks on
buffer copies, a router report after every pass), on the partition's route-4
views. Synthesis gave 40,484 cells (37,149 before) and 6,372 flops, which the
first start found over 12 chains of 500 (``stitch.tcl: 6372 scan flops do not
fit 12 chains of 500``), so the top got 14 chains.

The clock tree step ended with 1,962 hold buffers (3,760 in top-cts-5), and the
reset synchronizer moved to a buffer copy of its own:

.. code-block:: text

   partition_trunk_tap.tcl: trunk 208.0 ps (spread 0.1 ps over the pins), top registers' mean 578.5 ps,
     partition's mean 278.1 ps: tap wanted at 92.3 ps, took clk at 93.4 ps, 0.0 um from the root
   clock_eco.tcl: clock_reach_0 (BUFx12_ASAP7_75t_L) takes 2 sinks of clkbuf_6_2__f_clk beyond 50 um
   clock_eco.tcl: 1962 hold buffers

Global routing found no overflow (546,730 um). Its repair buffered 251 nets
for slew (502 buffers, against 129 nets with no margin in top-route-1) and
added 520 hold buffers. The flow's own mode still shows the scan paths into
the partitions at 1 ns (worst ``u_rowgroup0/scan_en``), which sign-off times
in shift mode only.

The detailed router ended with no violation after 25 passes in 2 h 6 min
(7,813 s on 8 threads, 19.6 GB): 15,552, 2,265, 1,625, 68, 30, then below 30
to 0. After the second and third passes, 57% and 54% of the violations lie at
an M5 strap pair of the top's own region (runs/route_time.rst).

The first ``make final-top`` after routing started again from synthesis,
because the partition's views had been written again from eco-2 in the
meantime and the flow's targets follow file dates. It was stopped in global
placement. Its synthesis, floorplan and first placement files were rewritten (the same 40,484
cells), and the routed database was untouched. Fill, the final report and
the GDS then ran by their own steps (``make top-from-route``), with eco-2's
partition GDS merged in.

top-route-1
-----------

``make top-from-cts THREADS=8`` at 46d95b6 on the tree of top-cts-5, with the
partition's views from route-4 (its database before the ECO).

Global routing found no overflow. Its repair buffered 129 nets for slew, left
21 setup endpoints in the flow's mode (the worst ``u_rowgroup0/scan_en``,
-234.7 ps, a scan path that sign-off times in shift mode only) and added 359
hold buffers.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1007259        183717           18.24%             0 /  0 /  0
   M6              754411        126792           16.81%             0 /  0 /  0
   M7              673605         21428            3.18%             0 /  0 /  0
   Total          5601925        771119           13.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 526435 um

The detailed router ended with no violation after 28 passes in 2 h 13 min (5_2_route
7,984 s on 8 threads, 18.7 GB). Violations by pass: 13,459, 1,993, 1,482, 69, 33,
then below 40 to 0 at the 28th. The first pass took 34 minutes, most of it in the
channels between partitions, where the partitions' pins, the clock trunk and the
links to the top's slices meet.

Figures of the routed top (6_final): 47,232 standard cells (14,974 LVT, 28,099 RVT,
4,159 SLVT, 8.8% SLVT), 4,118 hold buffers, 32 register files and 4 partitions
(``make cell-mix``). The scan shift simulation on its netlist, with the
partition's route-4 netlist for each copy, passed: 21,460 flops in 60 chains
(``make scan-shift-top``, 487 s).

Not done on this database: an ECO for the slew, setup and LEF faults that
top-whole-1 found (see its record), flat timing.
