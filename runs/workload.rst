Peak workload over long windows
===============================

The ``workload`` run sends the peak workload of the interface's Performance
section. Each input keeps eight 64-byte packets queued, draws each packet's
destination independently and uniformly over the eight outputs, and sends
next the oldest queued packet whose queue holds one descriptor credit and
nine word credits. Every ``out{o}_ready`` is high. The run waits 10,000
cycles of fill and then takes each output's share of cycles that moved a
word over the window (100,000 cycles by default, ``+window=N``). ``+seed=N``
picks the traffic. The run fails when the lowest output is under 95%.

Fill
----

A trace of the packets held in the fabric, taken every 1,000 cycles from the
start of traffic, rises for 8,000 to 13,000 cycles over seeds 1 to 8 and then
stays between about 130 and 300. Before that the inputs are seldom held back
by credit. The 10,000 cycles of fill come from this trace.

Seeds on the RTL
----------------

``DESC_ENTRIES`` = 5, 150,000 cycles after the fill, bench at commit 3a78baf:

======  =============  ======
Seed    Lowest output  Output
======  =============  ======
1       96.56%         out4
2       97.05%         out6
3       96.01%         out4
4       98.11%         out2
5       97.08%         out4
6       97.46%         out5
7       97.32%         out1
8       95.79%         out1
9       97.50%         out5
10      96.26%         out2
11      97.24%         out1
12      97.25%         out4
13      97.40%         out7
14      97.62%         out7
15      96.53%         out7
16      97.29%         out6
======  =============  ======

Every seed passes. The lowest is 95.79% (seed 8), so the margin over 95% is
0.8 to 3.1 points. The workload that the bench ran before, with destinations
dealt from a shuffled deck over 4,000 cycles, gave 99.33%.

Descriptor entries
------------------

The same run on copies of the RTL and bench with ``DESC_ENTRIES`` set to 4,
6, 7 and 8 (lowest output, 150,000 cycles):

====  ======  ======  ======  ======  ======
Seed  4       5       6       7       8
====  ======  ======  ======  ======  ======
1     97.01%  96.56%  97.37%  97.51%  97.51%
2     96.79%  97.05%  97.59%  97.27%  97.27%
3     96.50%  96.01%  97.02%  97.04%  97.04%
4     97.79%  98.11%  97.12%  96.73%  96.73%
5     97.79%  97.08%  96.77%  96.99%  96.99%
6     97.14%  97.46%  97.49%  97.11%  97.11%
7     97.28%  97.32%  97.13%  98.05%  98.05%
8     97.52%  95.79%  97.51%  97.64%  97.64%
====  ======  ======  ======  ======  ======

Seven and eight entries give the same figures, because no 64-word queue ever
holds an eighth 9-word packet when every packet waits for its whole credit. The spread between seeds is larger than between entry counts.

Netlists
--------

- The partition's gate-level simulation (``signoff run
  signoff/xbar_rowgroup.toml --only gatesim``, gates-1) passes every run on the
  synthesized partition netlist in four draws of power-up values. The
  workload's lowest output is 97.23%, 97.23%, 97.05% and 96.56% over the
  default window. The final netlist was not checked, since this build has no
  routed partition.
- ``make exit-criteria`` on the synthesized netlists (top from the placed
  partition's views, partition ``base/1_2_yosys.v``) passes 28 of 28 runs.
  Seeds 1, 2 and 3 give 96.17% (out2), 96.27% (out1) and 95.89% (out4) over
  100,000 cycles. Every draw and the RTL give the same figures for each output.
- ``make exit-criteria-selftest`` on the same netlists fails as it must. Every
  run that sends traffic fails on the copy whose first macro is never written.

No routed netlist has run this workload, and coverage, mutants and sign-off
power were not run with it.

Run times
---------

Processor time on this host (Verilator, one thread a run). The exit criteria
give wall time a run.

=============================================  ======  ==========
Run                                            Before  After
=============================================  ======  ==========
``workload``, RTL                              0.5 s   11.9 s
``workload``, RTL, 150,000-cycle window        n/a     16 s
``workload``, synthesized partition netlist    0.4 s   12 to 15 s
``workload``, exit criteria, all netlists      n/a     13 to 15 s
All twelve bench runs, RTL, top                25.0 s  34.4 s
All twelve bench runs, RTL, partition          n/a     28.9 s
48 gate-level runs, synthesized partition      108 s   160 s
=============================================  ======  ==========

The gate-level total before is the 44 unchanged runs of gates-1 and the old
workload's four runs of 0.4 s on the same netlist.

The bench stays under the 40 seconds that sign-off aims at, so gate-level
simulation and mutants repeat the full 100,000-cycle window.
