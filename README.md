# Feltwort-XBAR

Feltwort-XBAR is the two-level buffered crossbar fabric of an eight-port 50G
switch chip, in ASAP7 at 1.0 GHz. Eight 64-bit credit-based ingress streams
write per-crosspoint queues in four identical row-group partitions
(`xbar_rowgroup`, hardened once and placed four times). Each partition
forwards whole packets of 64 to 9,216 bytes over four links to 32 top queues,
and eight output schedulers drain them onto eight valid/ready egress streams.
There are 64 register-file macros (`fakeregfile_128x64`), a configuration
unit reached by packets, memory BIST through an IEEE 1149.1 TAP, and full
scan with clock gating.

![Routed top: the four partitions at the west, the top's queues and schedulers at the east](runs/xbar_top_routed.png)

*Signal wires of the routed top (top-trim-8, the second ECO round of release-8); the partitions are drawn as their abstracts.*

**Status: release 1.1 (tag `v1.1`) is the newest signed-off build. Main
(c7661a1) holds RTL fixes at both levels and the new peak workload, and was
built once (release-11): the partition signs off, and the top's recorded run
fails two checks (Pending).** A fresh clone of main at c7661a1 was built with
`make rowgroup-trim THREADS=8`, `make rowgroup-views`, `make top-trim
THREADS=12` and `make signoff THREADS=11`:

- The partition: **rg-rec-11**, SIGNOFF PASS, 28 checks passed (setup
  +54.9 ps at SS, hold +5.0 ps at FF, IR 0.65% against its 1.4% share,
  mutants 28 of 30 and 19 of 20, coverage 100% of lines and branches).
- The top: **top-rec-11** (on the top's second ECO round) had, when this was
  written, passed slack, bench, coverage, equivalence, crossings, LVS, power,
  clocks and SDC, and **failed** electrical (two pins over the 200 ps slew
  limit at SS: `place12760/A` 204.3 ps and `u_rowgroup1/scan_in[11]`
  200.6 ps) and gatesim (the three `mbist` runs on both netlists from seed 2
  and all ones). Its remaining checks, the own checks and the exit criteria
  on the routed netlists had not finished. The top took 3,188 hold buffers
  after its clock tree (release-8: 1,024), most at register-file inputs; the
  register-file clocks came up to 125 ps after their registers. That was
  not traced further.
- The gatesim failures name the bench's stand-alone partition in the
  `mbist` runs (`u_rowgroup2_alone`, which checks that fail is final before
  done at a partition's ports). It idles with `rst_n` high, so from random
  power-up values its RTL credit assertion can fire before any reset. A reset of that instance is the likely fix; it is not made.

**Since v1.1** (20d039c), main holds the following. Release-11 is built
from it (runs/release_rebuild.rst, "Release-11").

- RTL, each change with a bench check that fails on the RTL before it:
  - 6e38eaf, abe4e74: byte-weighted round robin keeps the share of a queue
    that waits for the start rule. A 1,017-byte stream against a 9,216-byte
    stream got 10% of the bytes before and 49.6% to 49.9% after. The link
    idles up to 15 cycles, and an output up to 12, for a queue that refills
    (interface, Egress). Checked by the `starvation` run's share and hold
    phases.
  - 7f8197c, df8e8d4: the configuration unit serves waiting outputs in round
    robin. A flood of configuration packets for out2 had stopped out4 for
    the whole flood (`config` run).
  - 0199de4: the TAP loads its instruction and MBIST_CTRL on the falling
    edge of `tck` in the Update states, and Test-Logic-Reset reached by
    `tms` clears BIST select and start (`mbist` run).
  - 6402998: one register samples the synchronized reset, and every core
    reset lasts at least three cycles, so a runt on `rst_n` lowers
    `fabric_ready` and leaves no error count or second credit grant
    (`reset` run).
  - e6b682c: a BIST engine's fail bit is final four cycles before its done
    bit, so a status capture that shows done shows the final fail (`mbist`
    runs, at a partition's ports).
- Bench: the `workload` run sends the peak workload as the interface
  defines it, with independent uniform destinations, eight packets queued
  per input and the oldest with credit sent next, and takes the share over
  100,000 cycles after 10,000 of fill (runs/workload.rst). The exit
  criteria run it with seeds 1 to 3. Top mutants 3 and 12 are caught by the
  `mbist` run's engine timing and by the register-file model, which fails a
  clock edge that comes without its port's enable.
- Flow: the partition's views carry its derates in their setup and hold arcs
  (f286b16, 998b32c; `write_timing_model` ignores `set_timing_derate`, so the
  top had read +9.0 ps of hold at `in4_data[44]` where flat timing read
  -3.0 ps, view-derate-1). `clock_eco.tcl` takes only taps of a register
  file gate's own clock (330ca86; release-9 had hung four gates on the `tck`
  tree). The top's first ECO round buffers long routes with BUFx6f SLVT
  (2e150c6). New views send the top's flow back to synthesis (27a123b), and
  the ECO rounds' arguments are make inputs (449ba5f).

**Since v1.0** (ae89285), v1.1 holds the following:

- 01902e4: the top holds BIST select for three cycles before it reaches the
  partitions and the top's core reset. A select that `trst_n` cuts short
  now restarts the core as after `rst_n`. v1.0's layout has the defect
  (Open items). Release-8 is the first layout built with the fix.
- f63cc61: the `reset` run cuts select short with `trst_n` at 16 delays,
  0.1 to 3.85 ns after the `tck` edge that sets it, under traffic. It
  checks each restart as after `rst_n`. On v1.0's RTL it fails at the first
  cut that reaches `clk`; with the fix it passes.
- 7fab705: the `malformed` run catches the partition's mutant 6 (28 of 30
  and 18 of 20).
- Clock trees:
  - e5843ee: the partition's tree is of SLVT buffers. The views' mean
    register arrival fell from 296.6 to 257.1 ps at SS.
  - 9ac6fbc: the top's trunk is balanced after the register-file clock
    gates load the tree.
  - 968687c: the top's tree, trunk and delay stages are of SLVT buffers
    (top-cts-t5). Sign-off's mean register arrival at the top is 508.4 ps
    at SS, against 541.6 in release-7.
  - Hold buffers: top 1,067 (v1.0: 2,809), partition 1,040 (v1.0: 1,182).
- a7aa969: at the top, every clock buffer or inverter stands within 0.6 um
  of both rails' supply stacks. Release-7 had missed the top's VSS share by
  0.04 mV at a tree buffer 1.9 um from its stack (ir-stacks-1 in
  runs/ir_drop.rst).
- ECO rounds:
  - 592c02a, 5e554bb, b33e557: both partition rounds route every net again.
    A port register more than 45 ps early gets its own clock buffer. The
    partition's second round repairs hold with an 8 ps margin.
  - d04ca0e: the top's second round buffers long routes with BUFx6f SLVT.

## Targets and results

Runs: release-8, a fresh clone of main built at d04ca0e (runs/release_rebuild.rst), unless a row names release-11 (c7661a1). The partition's recorded run is on its second ECO round (**rg-rec-8**: build/signoff/xbar_rowgroup), and the top's is on its second ECO round, top-trim-8 (**top-rec-8**: build/signoff/xbar_top). The own checks name their runs. Rows marked place, top-place or credit-loop come from earlier runs (runs/runs.csv) and were not run again.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Output occupancy, peak workload (64-byte packets, independent uniform destinations, 100,000-cycle window) | at least 95% | 95.79% to 98.11% by seed, lowest 95.79% (seed 8), on RTL over seeds 1 to 16 of 150,000 cycles (runs/workload.rst); 96.82% in the bench's own run, passed on the routed partition netlist in four draws (rg-rec-11); 95.89% to 96.27% on the synthesized netlists of both levels (seeds 1 to 3). Release-8's 99.33% came from a smoother load over 4,000 cycles | bench `workload`; rg-rec-11; `make exit-criteria` not finished on release-11's routed netlists | met on RTL and the routed partition; routed top not judged |
| Latency, header in to header out, no contention | at most 14 cycles | 10 to 11, depending on the cycle in which the header arrives (10 in each of the bench's 832 packets), on RTL, on the routed top netlist (partitions as RTL) and on the routed top with the routed partitions, largest and smallest of 832 packets | bench `latency`; gatesim in rg-rec-8 and top-rec-8; exit-8 | met |
| Credit loop, top queue read to partition counter | at most 4 cycles | 3 | `make credit-loop` | met |
| Occupancy with mixed packet sizes (half the packets of 64 bytes, a quarter of 65 to 1,518 and a quarter of 1,519 to 9,216 bytes, uniform within each range, the rest as in the peak workload, over 20,000 cycles) | reported | 63.0% on average, 43.2% at the lowest output (rg-rec-11); release-8 63.9% and 45.0% | bench `mixed` | head-of-line limit, see the plan |
| Memory BIST through the TAP, all 64 macros | passes | passes, fault detected, 2,720 cycles at most, on the routed netlist of each level and on both together | bench `mbist`; gatesim in rg-rec-8 and top-rec-8; exit-8 | met |
| Gate-level bench | passes | partition 24 of 24, top 24 of 24 (synthesized and routed netlists, four draws of power-up values; at the top the partitions run as RTL) | rg-rec-8, top-rec-8 | met |
| Bench coverage | 90% of lines and branches | 100% lines, 99.7% branches | top-rec-8 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30, 19 of 20; partition 28 of 30, 18 of 20 | top-rec-8, rg-rec-8 | met |
| Partition cells | about 21,000 (ceiling 42,000) | 20,803 at synthesis, 24,541 routed | rg-rec-8, `make cell-mix` on release-8 | met |
| Top cells | about 37,000 at synthesis by the plan (ceiling 34,000) | 40,222 at synthesis, 47,459 routed (1,067 hold buffers); table by unit in the plan (top-rec) | top-rec-8, `make cell-mix` on top-trim-8 | over the ceiling, listed in the plan |
| Setup at SS, partition | slack at least 0 | +25.6 ps, extracted, 5% OCV, every mode | rg-rec-8 | met |
| Hold at SS and FF, partition | slack at least 0 | +4.9 ps at FF | rg-rec-8 | met |
| Setup at SS, top | slack at least 0 | +15.7 ps, extracted, 5% OCV, every mode (`out6_ready` into the egress skid buffer); top-rec-8a had -27.2 ps from `fabric_ready` into the credit outputs | top-rec-8 | met |
| Hold at SS and FF, top | slack at least 0 | +3.9 ps at FF, +17.6 ps at SS | top-rec-8 | met |
| Flat timing across both levels, every mode, SS and FF | slack at least 0 | setup +15.7 ps at SS (func, capture, mbist), shift +587.0 ps; **hold -3.0 ps at FF** (TNS -27.7 ps, `in4_*` ports into `u_rowgroup2`'s input registers), +17.6 ps at SS; every driver annotated | `make flat-timing` on release-8's databases (flat-8) | **not met** |
| Slew and clock limits, partition | Liberty's and the SDC's | every pin within its limit; clock slew and port skew met (port skew 45.1 ps) | rg-rec-8 | met |
| Slew and clock limits, top | Liberty's and the SDC's | every pin within its limit, worst `scan_out[33]` 198.5 ps at SS against 200; clock slew 21.9 ps; port skew 28.3 ps against 30 | top-rec-8 | met |
| Routing, DRC, LVS, grid | no fault | router 0 violations at both levels, after the ECO rounds as well; DRC, LVS, routing, grid and placement pass at both levels (the top's DRC ran on 178 of its 888 windows, the partition's on 36 of 120, as the command samples them) | rg-rec-8, top-rec-8 | met |
| Partition abstract at the top | the LEF the top was built with | the same: the abstract's obstructions cover the outline, so placed and routed partitions give one view | top-rec-8 (`macros`) | met |
| Hold buffers (R12) | reported | partition 1,040 (1 at a register-file input); top 1,067 (153 at register-file inputs; 1,024 after the clock tree) | `make cell-mix` on release-8 (trim variants) | reported |
| Partition start utilization | 52% | 52.7% | place-5 | met |
| Channels between partitions | at most 10 um | 6.276 um | top-place-3 | met |
| Outline | partition at most 10,225 um2, top at most 87,150 um2 | 10,220 um2; 87,145 um2 | rg-rec-8, top-rec-8 (`goals`) | met |
| SLVT share of cells | at most 32% | partition 19.4%, top 11.7% | `make cell-mix` on release-8 | met |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; supply on M8 and M9 | `routing` in rg-rec-8 and top-rec-8 | met |
| Scan chains | in partition, at most 500 flops | 12 of 326 to 327 per partition; 14 at the top | release-8's netlists (scan shift) | met |
| Scan shift through every chain | passes | partition 3,914 flops in 12 chains; top with four partition copies in 62 chains | `make scan-shift-rowgroup` and `make scan-shift-top` on release-8 | met |
| Static IR drop at 1.25 x peak, both levels, at the bumps | at most 3% per rail | VDD 1.69%, VSS 1.72% (the levels' worst drops added). At 1.0 x peak the partition drops 0.51% of its 1.4% share on each rail, and the top 0.84% and 0.86% of its 1.0%. These are estimates, since each register file counts 2.5 mW | `make ir-report` on rg-rec-8 and top-rec-8 (ir-report-8); `ir` in both | met |
| Die | about 1.5 : 1 | 367.7 x 237 um (1.55) | top-place-3 | met |

## Using the repository

Tools needed: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest. `rumur` (Debian package) is
needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), the model's tests and own checks' self-tests, the partition through global placement with its floorplan, scan and scan shift checks, and the early sign-off of both levels |
| `make signoff` | both levels to GDS with their ECO rounds, the partition's and then the top's recorded sign-off run, then the scan shift, flat timing, IR and cell-mix checks |
| `make rowgroup-final`, `make rowgroup-views` | the partition to GDS, and its hand-off views (LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF, SDC, mean clock arrival per corner) |
| `make handoff` | the hand-off set in `build/handoff` from the final databases and the recorded sign-off runs: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF per corner and SDC per mode of both levels, each read back once, with the bump map, the grid description and the IR and timing reports |
| `make rowgroup-eco`, `make rowgroup-trim`, `make top-eco`, `make top-trim` | the ECO rounds on the routed databases: the partition's first round (`eco` variant) and its targeted second round (`trim`), and the top's two targeted rounds (`eco`, `trim`); sign-off, the views and the own checks read the last one |
| `make final-top`, `make grt-top`, `make top-from-floorplan`, `make top-from-cts`, `make top-from-route` | the top to GDS or through global routing, or from its saved floorplan, clock tree or routed database |
| `make rowgroup-route-trial`, `make top-route-trial` | global routing of a placed level, to judge a floorplan change |
| `make scan-shift-rowgroup`, `make scan-shift-top`, `make flat-timing`, `make cell-mix`, `make ir-report`, `make cells-by-unit` | own checks on the final netlists (scan shift, flat timing, threshold-voltage mix and hold buffers, IR over both levels at 1.25 x peak) and the top's cells by unit |
| `make ir-regions`, `make ir-spread` | the top's worst IR drop per rail in its bands beyond the outer pad rows, from a recorded run's voltage files; and the top's grid solved with each partition's current at one node and spread over its M8 pins, with the change carried over to the recorded run cell by cell (an estimate on the project's own power figures) |
| `make exit-criteria` | the exit criteria's workload, latency and memory BIST runs on the routed top with the routed partition netlist in each of its four instances, in four power-up draws (Verilator, no delays) |
| `make model` | the credit protocol models (Murphi), outside CI |
| `make xcheck`, `make credit-loop` | four-state reset check in Icarus, and the credit loop bound |

Build outputs go to `build/`, which is not part of the repository.

make judges inputs by content. Before it reads its rules,
`flow/lib/content_dates.py` gives each file of the repository whose content
it has seen before the date it had then (the record is
`build/content_dates.json`), so a new checkout over a kept `build/` redoes
nothing, and an edit redoes the stages that read the file. ORFS's own stage
rules name the RTL, the SDC and the libraries, and `flow/lib/stage_inputs.mk`
adds the configuration and each stage's hook scripts. The ECO rounds, the
extractions between them and the recorded sign-off runs are file targets as
well, so a `make signoff` that stopped goes on from the stage it was in.

## Pending

These items fail or are unmet in the newest signed-off build (release-8, at
d04ca0e, tag `v1.1`) or in the newest build of main (release-11, at
c7661a1):

| Item | Figure | Reason |
|---|---|---|
| Flat timing, hold at FF (own check, flat-8, v1.1) | -3.0 ps, TNS -27.7 ps, from the `in4_*` ports into the input registers of `u_rowgroup2` | The partition's views had check arcs without the partition's derates. Main's views carry them (f286b16); flat timing passed on release-9 (+1.5 ps, flat-9) and was not finished on release-11 |
| Top slew at SS (top-rec-11, electrical) | `place12760/A` 204.3 ps and `u_rowgroup1/scan_in[11]` 200.6 ps against 200 ps | two pins after the second ECO round; the ECO rounds do not time their route buffers again, and the partitions' scan pins are not chained along their channels |
| Top gate-level bench (top-rec-11, gatesim) | the three `mbist` runs fail from seed 2 and all ones, on both netlists | the bench's stand-alone partition (`u_rowgroup2_alone`) is not reset before its RTL credit assertion is judged, the likely cause; no fix made |
| Release-11's remaining checks | not run or not finished: top-rec-11's later checks, scan shift, flat timing, IR over both levels, cell mix, exit criteria on the routed netlists, hand-off set, release bars | the session ended while top-rec-11 ran; release-8's figures stand in the table above for these rows |
| Top cells (specification's ceiling) | 40,222 at synthesis and 47,459 routed (release-8), against a ceiling of 34,000; release-9 48,528 routed | The first synthesis gave 37,149 cells, and the three-word egress skid buffers and the masked credit ports added more; the plan's table by unit says where they stand (doc/plan.rst, "Cells of the top"). The count has not been brought under the ceiling |
| Insertion delay (review R12, clock tree class) | sign-off's mean register arrival at SS: top 508.4 ps (release-7 541.6), partition views 257.1 ps (v1.0 296.6) | reduced by the trees' drivers (SLVT at both levels) and where the trunk is hung; an upper-metal or wider-rule trunk was not tried |

## Open items

No check of release-8's recorded runs fails, so there is no `signoff/pending`.
The six checks that fail in release-9's top (top-rec-9) come from a flow
defect whose fix (330ca86) is committed and not yet built; they are listed
under Pending and not waived. Open or thin items:

- A BIST select that `trst_n` clears within about two `clk` cycles of the
  `tck` edge that set it reaches the partitions as a core reset of one or
  two cycles, while `fabric_ready` stays high, because the top lowers ready
  only in the third cycle of the partitions' reset. The partitions then
  drop their queued words and grant their full credit again to senders that
  still hold credit. The interface allows `trst_n` at any time and says that
  the core restarts as after `rst_n`. A simulation of full traffic on the
  RTL of v1.0 with `trst_n` falling 0.8 ns or 1.5 ns after that edge fails
  (a wrong word on out0, a sender holding 65 word credits); 2.5 ns gives the
  three-cycle reset and passes. The bench of v1.0 has no run of this case,
  and the layout of v1.0 has the defect. With v1.0, `trst_n` must stay high
  for at least three `clk` cycles after a `tck` edge that sets select. The
  RTL on main is fixed (Since v1.0, above), and release-8 is built from it.
- Thin margins: hold is +4.9 ps in the partition (rg-rec-8) and +3.9 ps at
  the top (top-rec-8), and flat timing misses by 3.0 ps (Pending). In
  release-9 the top's setup was +2.6 ps and its hold +2.0 ps, with 2,057
  hold buffers at the top (release-8: 1,067). Where the new ones stand was
  not traced. The
  worst slew at the top is 198.5 ps against 200 ps, on `scan_out[33]`. The
  top's port skew is 28.3 ps against 30 ps. The partitions' scan
  pins are not chained along their channels like their control pins: their
  nets from the scan ports on the die's south edge still go round the
  partitions (61 of the 120 nets that global routing routes round a
  partition end on a scan pin or port), and only the ECO rounds buffer them
  along their routes.
- The top's own hand-off views (`make handoff`) keep the setup and hold
  arcs that `write_timing_model` writes, without the top's derates; the
  partition's views carry the partition's (doc/integration.rst).
- Top setup is bound by the ready inputs (`out*_ready`, 450 ps outside):
  +15.7 ps at SS in top-rec-8, after the first ECO round moved 1,239 cells
  to SLVT. Before that round, sign-off's extraction of the routed top read
  -21.8 ps. The second ECO round buffers long routes after it has timed
  them, and it does not time them again. In top-rec-8a that cost 44 ps on
  `fabric_ready`'s net, which d04ca0e mended with a stronger buffer. The
  round itself still does not time its route buffers again.
- The top's ECO rounds route every signal net again from the global route's
  guides (`ECO_REROUTE_ALL`, 15 minutes a round), because the incremental
  router stopped on a pin of an untouched net (DRT-1231) and a second router
  call in the same session did not recover. A full reroute moves every wire,
  so a round's fixes are judged only by the next extraction; the second
  round found the BIST paths 221 ps late that the first round's extraction
  had not shown.
- Detailed routing no longer takes most of the build time: without the clock
  trees' non-default rule the partition routes in 8 minutes and each of its
  ECO rounds in 2, the top in 17 minutes and each of its ECO rounds in 15 to
  16 (release-6, 12 threads; runs/route_time.rst, runs/release_rebuild.rst).
  The top's M5 strap pairs, the other suspect, were not changed.
- Insertion delay was about 580 ps at SS in v1.0. The partitions' own trees
  took 277 ps, the trunk to their pins 208 ps, and the top's registers were
  delayed to match. In release-8 the partition's SLVT tree brings its views'
  mean to 257.1 ps. The top's SLVT trunk takes 174.5 ps, and sign-off's
  mean register arrival at the top is 508.4 ps. The top's hold buffers fall
  from 2,809 to 1,067. A trunk of 2 stages was slower (top-cts-t1).
  Register clock gates that drive their flops without subtrees missed hold
  after routing (rg-cts-t4, release-7's second start). An upper-metal or
  wider-rule trunk was not tried.
- The review of the power plan (design review, P1 and P2) found that the
  top's IR analysis draws each partition's current at one node, and that no
  pad covers the top's region south of 42 um or north of 208 um. On
  top-rec-6's voltage files the outer bands read 4.98 to 5.53 mV against the
  rest of the region's 5.89 mV (VDD) and 6.79 mV (VSS) (ir-regions-1). With
  each partition's current spread over its M8 pins the top would read
  6.39 mV and 6.82 mV against its 7.0 mV share, and the partitions' outer M8
  columns 2 to 3 mV more than the lumped node shows (ir-spread-1). Both are
  the project's own estimates; the second uses its own power figures (70.9 mW
  against sign-off's 24.9 mW for the top), a uniform spread and one strap
  pitch, and no flat analysis of both levels was run. Over both levels the
  spread would put VDD at about 1.76% at 1.25 x peak (`make ir-report`'s
  11.68 mV plus 1.25 times the 0.50 mV change, 12.31 mV of 0.7 V) against
  its 1.67%, still under 3%. Neither run was repeated on release-7 or release-8.
- The top's ECO repairs hold on the partition's views with a flow-only derate
  of 0.9025 on their early arcs, because a view's clock-to-output arc is the
  latest arrival at its corner (doc/constraints.rst). Sign-off times the
  views with the standard 5% derate; only flat timing sees the earliest
  arrival.
- Three mutants of the top's default draw survive (3, 12 and 91), so its
  mutant check catches 28 of 30 and 19 of 20 (top-rec-8; CI runs the same
  check on every landing). None changes what the specification defines at a
  port.
  - 3 ends the drain of partition 0's BIST engine after 8 cycles instead of
    16. Only the time at which its done bit reaches MBIST_STATUS moves, by
    8 `clk` cycles, and the interface's Memory BIST section gives a run only
    as about 2,600 cycles.
  - 12 holds the test enable of one top queue's read clock gate high. The
    register that enables the gate also drives the macro's `ren_in`, so the
    extra clock pulses come with `ren_in` low and read nothing.
  - 91 updates an output's deficit flags in every cycle but the settle
    cycle. The flags are read only at a header read, at least 9 cycles after
    the last one, and by then the flags hold the settled values either way.

  Mutant 95, in which one link cannot start a packet in the cycle after a
  word taken without a returned credit, is caught by the starvation run. The
  long packets took 76% of that link while the short packets' egress paused
  at random.
- The partition's own draw catches 28 of 30 and 18 of 20 (rg-rec-8; v1.0
  caught 27 of 30). Mutant 6 loses a descriptor credit when two returns
  meet on a credit bit that already has credit waiting. The bench of v1.0
  does not make them meet, and the `malformed` run on main catches it. The
  four survivors change nothing that legal traffic brings to a port:
  - 3 clears bit 10 of the real word count that a close writes into a
    queued descriptor of input 1, queue 6. A close reaches a queued
    descriptor only before its packet starts, and until then no word of the
    packet has left its 64-word queue, so the sender's word credit stops the
    packet long before word 1,024.
  - 7 inverts the clock of the closed flag and real word count of entry 0
    in one descriptor FIFO, so the entry is written half a cycle early. Only
    a packet start reads it. A push cannot meet a start on one entry, since
    the FIFO is then empty or full, and a start in the cycle of its own
    close gets the same flag and count one cycle later from the link
    scheduler's close register.
  - 93 keeps link 0's two read-stage valid bits through a core reset. A
    reset from `rst_n` lasts at least three cycles and nothing issues after
    its first, so both bits are clear when it ends. Only the defect above,
    a BIST select cut short by `trst_n`, gave a shorter reset, and with the
    fix on main a select also lasts three cycles.
  - 97 leaves the BIST engine's address at its last value when `rst_n` or
    select stops the engine. The address is read only while the engine
    runs, and every run starts by loading address 0. In between it reaches
    only the macros' address registers, with read and write enables low.
- Release-11's draws left six survivors at the top (24, 27, 28, 91, 95 and
  97) and three at the partition (3, 7 and 92). Each was applied by hand to
  a scratch copy of the RTL, in the one instance that the draw names and
  without the RTL's assertions, as in the mutant netlist. The bench at
  f0ecee7 passes all 12 runs with each of them. The bench now catches the
  five that a port can show, and passes on the RTL at both levels:
  - 24 lets link 1 of partition 3 start a packet for output 3 while output
    2's queue, which is owed bytes, refills. 97 counts a wait of link 0 of
    partition 1 that ends after 13 cycles as one that ran out, so the link
    does not wait for that queue the next time. The hold phases
    now take every link of every partition with the short side on either
    output. They tune the short side's egress pause so that each refill
    keeps the link idle for 13 cycles, and check the share over two rounds
    (24: "in6 to out2 ... took 18.2%", 97: "in2 to out1 ... took 18.2%").
  - 27 makes link 1 of partition 1 take input 1's next descriptor for
    output 2 only when that input's packet on the link has ended, while
    input 1 is owed bytes, so its packets leave a cycle apart. The lone flows of
    the `latency` run now start while their input is owed bytes on its top
    queue ("largest latency 21 cycles is above 14").
  - 28 never lets a wait of link 2 of partition 2 run out, so the link
    waits again after every packet of the other output while one output is
    stopped. New stop phases bound the link's idle time while one output
    stops to one wait of 15 cycles ("idled 45 cycles in 300"). The mutant's
    copy for either output fails.
  - 95 inverts the next value of output 7's refill flag, which then
    toggles from cycle to cycle while the output waits. New output share
    phases load every output from two partitions, and on out7 the 1,017-byte
    packets got 18.0% of the bytes.
  - 91 is argued above. 92 keeps link 0's read-stage valid bits of
    partition 0 through a core reset, as 93 of release-8's draw did, and the
    same argument holds.

  The `starvation` run grows from about 106,000 to 150,000 cycles, so the
  bench's runs take about 56 s together at each level instead of 50 s, by
  cycle count (sign-off read 64 s and 57 s on a loaded host).
- The four-state check (`make xcheck`) runs Icarus on a copy of one partition
  file with seven variable selects rewritten, because Icarus cannot read them.
- The scan shift simulation checks each chain's length and the total, not the
  order of flops in a chain, and runs without delays.
- The protocol model assumes that a link scheduler takes a close event in the
  cycle it is sent. The RTL takes it one cycle later and relies on the stored
  word count lagging by a cycle. The bench's early-last cases pass, and no
  model of the RTL's own timing exists.
- The hand-off set of release 1.1 is handoff-8, built by `make handoff` from
  the databases of rg-rec-8 and top-rec-8, with every view read back
  (runs/release_rebuild.rst). It is not committed, and it rebuilds from the
  tag `v1.1` (v1.0's, handoff-6, from `v1.0`).

## Documents

- `doc/plan.rst`: the plan (structure, latency, sizing, clocks, floorplan, RTL freeze)
- `doc/interface.rst`: ports, packet format, credits, registers, TAP, resets
- `doc/constraints.rst`, `doc/power.rst`: constraints, port budgets, floorplan and views; power grid and IR split
- `doc/protocol_model.rst`: the credit protocol models and what they found
- `doc/design_review.rst`: the review findings, the tests that cover them and their state
- `doc/integration.rst`: notes for chip integration: views, outline and pins, clock, resets, power, test access, tiling
- `runs/`: the table of runs and a record of each run that decided
  something (the clean rebuild in runs/release_rebuild.rst);
  `runs/signoff.csv` holds the figures of the recorded sign-off runs, written
  by `signoff run --record`
