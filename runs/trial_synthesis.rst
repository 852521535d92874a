Trial syntheses of the row-group partition
==========================================

The plan sets ``DESC_ENTRIES`` within 4 to 12, nearest 21,000 cells among the
values at which the workload run still reaches 95% occupancy. We synthesized
``xbar_rowgroup`` at RTL commit 1b8239b with the partition flow's settings
(slow corner, LVT, RVT and SLVT, no adder map, ``-noabc``), changing only the
parameter at elaboration (``make rowgroup-trials``, which passes
``VERILOG_TOP_PARAMS`` to the flow). Cells include the 8 register files and
272 clock gates, and are counted before the scan swap.

============  ======  ======  =========  =====================
Entries       Cells   Flops   Area um2   Flops per chain (12)
============  ======  ======  =========  =====================
4             17,787  3,426   4,575      286
6             19,966  4,210   4,962      351
7             21,602  4,578   5,163      382
8 (RTL)       23,031  4,978   5,380      415
12            28,299  6,498   6,156      542
============  ======  ======  =========  =====================

Each entry adds about 1,320 cells and 384 flops (16 queues of 24 bits). At
8 entries the partition is 10% over the 21,000 estimate and well under the
42,000 ceiling.

- 7 entries come nearest 21,000 (602 over), then 6 (1,034 under) and 8
  (2,031 over). The design review found that 7 is the fewest at which a queue
  fills with minimum-size packets, so 7 is the value to take if the workload
  run reaches 95% there.
- At 12 entries, 12 chains would hold 542 flops each, over the limit of 500,
  because the partition has more flops than the plan's 5,200. That value
  would need 14 chains.

The floorplan width comes from the first synthesis at 8 entries
(doc/constraints.rst). At 7 entries the start utilization falls to about 50%.
