Top routing: top-route-1
========================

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
