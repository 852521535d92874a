Top sign-off runs
=================

The recorded run on top-route-2
-------------------------------

``signoff run signoff/xbar_top.toml -j 8 --record --out build/signoff/xbar_top``
at a109d21 on top-route-2, with the partition's views and recorded run from
eco-2. Verdict: SIGNOFF FAIL (26 passed; failed slack; open electrical and
levels), in 3,872 s, most of it DRC.

.. code-block:: text

   FAIL  slack        77 of 84 items passed, 631 s
           fail setup/func/SS: -0.004241 ns (at least 0), out0_ready to g_output[0].u_egress.skid_data_q[75]$_DFFE_PP_/D;
             13 of 16039 endpoints miss, by 0.01976 ns in all
           fail hold/func/FF: -0.001123 ns (at least 0), u_rowgroup1/error0[1] to u_config_unit.error_q[7]$_SDFF_PP0_/D;
             4 of 16026 endpoints miss, by 0.002347 ns in all
   OPEN  electrical   25 of 37 items passed, 613 s
           fail slew/func/SS: 40 pins over; worst u_rowgroup0/mbist_start 0.6008 ns (at most 0.2),
             u_rowgroup0/scan_in[11] 0.5864 ns (at most 0.2)
   PASS  macros       11 of 11 items passed, 822 s
   PASS  lvs          7 of 7 items passed, 1167 s
   PASS  gatesim      24 of 24 items passed, 1462 s
   PASS  clocks       32 of 32 items passed, 2095 s
   PASS  ir           2 of 2 items passed, 2820 s
   PASS  drc          3 of 3 items passed, 3872 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail xbar_rowgroup: build/signoff/xbar_rowgroup/report.json says OPEN
   SIGNOFF FAIL xbar_top (not signed off): 26 passed; failed: slack; open: electrical, levels

Figures: setup slack -4.2 ps, hold slack -1.1 ps, 67,105 timed endpoints,
power 234.5 mW, wire length 460,550 um, 40,448 cells at synthesis, die
87,145 um2 (goal 87,150).

Against top-whole-1 (top-route-1):

==========================================  =====================  =====================
Item                                        top-whole-1            top-route-2
==========================================  =====================  =====================
Setup at SS                                 -9.5 ps, 11 endpoints  -4.2 ps, 13 endpoints
Hold at FF                                  +2.0 ps                -1.1 ps, 4 endpoints
Pins over the slew limit at SS              57 (worst 843 ps)      40 (worst 601 ps)
Clock pins over 60 ps at TT                 2 (73 ps)              0
Partition LEF against the top's             14 differences         none
IR at 1.0 x peak, VDD and VSS               1.03%, 1.19%           pass (checkerboard)
Gatesim                                     21 of 24 (seed 3)      24 of 24
Hold buffers                                4,118                  2,482
==========================================  =====================  =====================

What each miss is, and what follows:

- slack, setup: ``out{o}_ready`` no longer reaches the output scheduler, but
  it still enables all three skid words (210 flops) and the output register
  of its egress through a buffer tree, 450 ps into the cycle. A skid buffer
  kept with pointers, whose pop moves a pointer rather than every word, takes
  it off those enables.
- slack, hold: four paths from the partitions' error pins into the
  configuration unit at FF. The top was repaired on the views of route-4 and
  is judged on those of eco-2. An ECO on the routed top is the way, and no
  such stage exists for the top yet.
- electrical: the long nets from the south edge (scan ports, the BIST start
  synchronizer) to the partitions' pins. The flow's 30% margin (top-route-2)
  cut the worst from 843 to 601 ps but left 40 pins over.
- levels: the partition's recorded run is OPEN on its slew row.

The two slack rows joined ``signoff/pending`` after this run had read it, so
the run counts them as failures; with them every miss is listed.

top-whole-1
-----------

``signoff run signoff/xbar_top.toml -j 8 --record`` (whole) on top-route-1, at
commit 0a1b0f9, with the partition's views from route-4. Verdict: SIGNOFF FAIL
(21 passed; failed gatesim, crossings, macros, ir, slack, clocks, electrical,
levels). DRC took 3,649 s and passed, as did LVS (traced), routing, grid, power,
placement, equiv, rtl, bench, coverage, mutants, sdc, constrained and
exceptions. Hold passes in every mode and corner (+2.0 ps).

.. code-block:: text

   FAIL  slack        81 of 84 items passed, 611 s
           fail setup/func/SS: -0.009524 ns (at least 0), out2_ready to
           g_output[2].u_output_scheduler.read_address[3]$_SDFFE_PP0P_/D; 11 of 14905 endpoints miss, by 0.03963 ns in all
   FAIL  electrical   25 of 37 items passed, 604 s
           fail slew/func/SS: 57 pins over; worst u_rowgroup0/scan_in[8] 0.8429 ns (at most 0.2)
   FAIL  clocks       28 of 32 items passed, 2223 s
           fail slew/func/TT: 73.063 ps (at most 60), u_reset_sync.first_stage$_DFF_PN0_/CLK; 2 of 5885 pins over
   FAIL  crossings    8 of 11 items passed, 666 s
           fail unlisted/func: 48 crossings with no [[crossing]] entry: scan_in[47] (asynchronous) to u_rowgroup3.scan_in[11] (clk)
   FAIL  macros       10 of 11 items passed, 680 s
           fail lef/xbar_rowgroup: 14 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  ir           0 of 2 items passed, 2624 s
           fail drop/VDD: 1.034 % (at most 1), 7.24 mV at g_row[0].g_link[1].g_queue[0].u_queue.u_macro (258.412, 150.864)
           fail drop/VSS: 1.1891 % (at most 1), 8.32 mV at u_rowgroup1 (126.861, 150.248)
   FAIL  gatesim      0 of 24 items passed, 1376 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail xbar_rowgroup: build/signoff/rowgroup-whole-1/report.json says FAIL

Figures: setup slack -9.5 ps, hold slack +2.0 ps, 62,565 timed endpoints, power
232.9 mW, wire length 445,360 um, 37,149 cells at synthesis, die 87,145 um2.

What each failure is, and what followed:

- crossings: outside shift the SDC false-paths ``scan_in``, and the partitions'
  Liberty view cannot show the scan multiplexer behind their ``scan_in`` pins.
  A ``[[crossing]]`` entry with that reason (0ec096a) makes
  ``--only crossings`` pass 12 of 12 (top-crossings-1).
- gatesim: the run used the bench before 9692975. With it, ``--only gatesim``
  (top-gatesim-1) passes 21 of 24; three runs of the synthesized top with seed 3
  fail the bench's credit check (``row group 0 returned 164 word credits toward
  out7 (0 for dropped words) for 32 words delivered``, tests config, mixed and
  ready). The RTL bench with the same random initial state (seeds 1 to 5) passes,
  so the difference lies in the top's netlist under random power-up values. Its
  cause is not found yet.
- slack: 11 endpoints from the egress ready inputs (450 ps input delay) into the
  output schedulers miss by up to 9.5 ps at SS; the flow met them at global
  routing, and they need an ECO on the routed top.
- electrical: the scan nets between the top's scan ports and the partitions'
  scan pins are unbuffered over up to 200 um of channel (``u_rowgroup0/scan_in[8]``
  843 ps, ``scan_out[20]`` 637 ps); they need the same ECO.
- clocks: two clock pins of the reset synchronizer at 73 ps at TT. Port skew
  passes at every corner, so the trunk and the delay chain hold the top's port
  registers on the partitions' mean.
- macros: the top was floorplanned, placed and routed on the abstract of the
  placed partition, whose obstructions end 43.493 um up; the routed partition's
  abstract covers to 43.709 um. DRC of the merged GDS passed, so no top shape
  lies in that strip, but the layout must be rebuilt from its floorplan on the
  final views to match.
- ir: 1.03% on VDD and 1.19% on VSS against the top's share of 1%, at the top's
  bump points, with the partitions' current counted at their M8 pins.
- levels: the check read the partition's first whole run (FAIL).
