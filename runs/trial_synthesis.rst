Trial syntheses of the row-group partition
==========================================

The plan sets ``DESC_ENTRIES`` within 4 to 12, nearest 21,000 cells among the
values at which the workload run still reaches 95% occupancy. We synthesized
``xbar_rowgroup`` with the partition flow's settings (slow corner, LVT, RVT and
SLVT, no adder map, ``-noabc``), changing only the parameter at elaboration
(``make rowgroup-trials``, which passes ``VERILOG_TOP_PARAMS`` to the flow).
Cells include the 8 register files and 272 clock gates, and are counted before
the scan swap.

At RTL commit ddf7aa6 (``make rowgroup-trials ROWGROUP_RTL_COMMIT=ddf7aa6
ROWGROUP_TRIAL_ENTRIES="4 5 6 7 8 12"``):

=======  ======  ======  =========  =====================
Entries  Cells   Flops   Area um2   Flops per chain (12)
=======  ======  ======  =========  =====================
4        19,002  3,498   4,705      292
5        20,811  3,914   4,964      327
6        21,812  4,282   5,158      357
7        22,765  4,650   5,302      388
8        24,630  5,050   5,535      421
12       29,853  6,570   6,315      548
=======  ======  ======  =========  =====================

The first trial, at RTL commit 1b8239b, gave 17,787, 19,966, 21,602, 23,031
and 28,299 cells at 4, 6, 7, 8 and 12 entries. The partition grew by 1,200
to 1,600 cells between the two commits, which reworked the link scheduler.

- Each entry costs about 1,000 cells and 380 flops (one entry in each of 16
  queues).
- The workload run reaches 95% at 4 to 7 entries, so 5 entries, 189 cells under
  21,000, is the plan's value. The RTL sets it.
- At 12 entries, 12 chains would hold 548 flops each, over the limit of 500;
  that value would need 14 chains.

The floorplan width follows the synthesis at 5 entries (Row-group partition
constraints, Floorplan).
