Partition sign-off runs
=======================

rowgroup-whole-5 and the recorded run on eco-2
----------------------------------------------

``signoff run signoff/xbar_rowgroup.toml -D variant=eco -j 6`` (rowgroup-whole-5,
at b37dbb5's flow with the checkerboard feed points of ca56a7e) on the ECO's
second run. Verdict: SIGNOFF FAIL, 27 passed, only because the pending rows of
the clock slew and port skew items had nothing left under them. With those
rows removed, ``signoff run signoff/xbar_rowgroup.toml -j 6 --record --out
build/signoff/xbar_rowgroup`` at 0b246f4 (sign-off now reads the eco variant
by default) ended SIGNOFF OPEN:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 693 s
   OPEN  electrical   25 of 37 items passed
           fail slew/func/SS: 56 pins over; worst g_input[1].g_queue[4].u_desc_fifo.g_entry[2].words_q[3]$_DFF_P_/SI
             0.2434 ns (at most 0.2), _23422_/A 0.2407 ns (at most 0.2)
           fail slew/func/TT: 1 pins over; worst g_group[3].g_input[0].u_sram.u_read_gate.u_icg/CLK 0.2024 ns (at most 0.2)
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN xbar_rowgroup (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Figures: setup slack +8.5 ps, hold slack +1.9 ps, 35,836 timed endpoints, power
31.16 mW, wire length 211,408 um, 20,803 cells at synthesis, die 10,220 um2
(goal 10,225). Every check but the slew items passes, IR among them with the
feed points under every pad column for both rails. The run's figures stand in
runs/signoff.csv.


rowgroup-whole-1
----------------

``signoff run signoff/xbar_rowgroup.toml -j 6`` (whole, without ``--record``) on
the routed partition of route-4, at commit 03febd0. Verdict: SIGNOFF FAIL
(23 passed; failed gatesim, ir, record; open clocks, electrical). The tool's
lines for the checks that did not pass:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 970 s
           fail drop/VSS: 1.7009 % (at most 1.4), 11.9 mV at clkbuf_leaf_161_clk_regs (230.58, 20.25)
           note: static, with ideal supplies: VDD at the 304 points of power.sources; VSS at the 240 points of power.sources
   FAIL  gatesim      0 of 24 items passed, 1179 s
           fail synth/test=workload: fails from seed1: %Error: xbar_config_unit.sv:190: Assertion failed in
           xbar_tb.dut.u_config_unit: configuration answer to several outputs
   OPEN  electrical   29 of 37 items passed, 821 s
   OPEN  clocks       (slew/*/TT 84.574 ps, port_skew/*/SS 0.050175 ns)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xbar_rowgroup: run once with --record, and commit it

Passed: lock, placement, grid, size, design, structure, equiv, lvs, routing,
crossings, macros, power, parasitics, slack (72 of 72), corners, coverage,
bench, rtl, drc, constrained, sdc. Not applicable: frozen, antenna, rebuilt,
levels, goals, faults. Figures: setup slack +4.8 ps, hold slack +0.6 ps, power
31.15 mW, 20,803 cells at synthesis, wire length 210,900 um.

Diagnosis and what followed:

- gatesim: every test failed only with seed 1, whose registers start at random
  values; the ``ones`` draw and seeds 2 and 3 passed. The top's reset
  synchronizers reset asynchronously on a falling edge of ``rst_n`` in
  simulation, and the bench held ``rst_n`` low from time 0, so with seed 1 the
  configuration unit ran its assertions on power-up values at the first clock.
  The bench now raises ``rst_n`` at time 0 and lowers it a tenth of a period
  later (c56bf22). The design is unchanged.
- ir: VSS drops 1.70% at the partition's east end against its share of 1.4%
  (VDD 1.04%). The east end lies 76 um from the last VSS bump; the grid is fixed
  by the routed database, so this stays open (signoff/pending).
- clocks and electrical: the ECO on the routed database (``make rowgroup-eco``)
  is the fix; its record follows.
- record: the run was made without ``--record``; the run that decides the
  partition's figures is made with it.

rowgroup-whole-2
----------------

The same database (route-4, ``-D variant=base``), whole and with ``--record``,
at 0a1b0f9, after the first bench change. Verdict: SIGNOFF FAIL (23 passed;
failed gatesim; open ir, clocks, electrical). Gatesim still failed every seed-1
test: the top's core reset register has no reset of its own, so at the first
clock edge it holds its power-up value and the configuration unit's assertions
ran on random state. The bench now turns assertions off until the reset has
been low for several cycles (9692975). ``--only gatesim,bench`` on route-4 then
passed 24 of 24 and 15 of 15 (rowgroup-gatesim-1).

rowgroup-whole-3
----------------

The eco variant (eco-1), whole and with ``--record``. Its clock checks have
nothing left under their pending rows: no clock pin over 60 ps at TT and no port
register over 50 ps from the mean. Setup failed at SS
(-11.3 ps, 1 endpoint) and hold at FF (-8.4 ps, 14 endpoints, scan links
behind the moved clocks), and 40 data pins stayed over 200 ps at SS with the
worst at 342 ps. The ECO's record gives the cause. The base variant stays the
signed-off one.

rowgroup-whole-4
----------------

route-4 again, whole and with ``--record``, at 50d1288 with the bench of
9692975. Verdict: SIGNOFF OPEN (24 passed; open ir, clocks, electrical). Every
failing item is on the pending list: 83 data pins over 200 ps at SS, 17 clock
pins over 60 ps at TT, two port registers 0.2 ps over the port skew bar, and
VSS at 1.70% against 1.4%. Gatesim passes 24 of 24. Its figures are the
partition's rows in ``runs/signoff.csv``.
