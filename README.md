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

*Signal wires of the routed top (top-trim-5: release-5's second ECO round on the routed top); the partitions are drawn as their abstracts.*

**Status: both levels signed off by their recorded runs; no release made.**
The top was rebuilt from synthesis with fixed buffer chains from the
partitions' reset, test and BIST pins along their channels to the corridor
(release-5, runs/release_rebuild.rst), on the partition of release-4, a
clean rebuild from a fresh clone. Both recorded runs were made at 9978703 on
these databases:

- The partition: **rg-rec-5** (build/signoff/xbar_rowgroup at 9978703),
  SIGNOFF PASS, 28 checks passed (setup +19.1 ps, hold +0.4 ps).
- The top: **top-rec-5** (build/signoff/xbar_top at 9978703, on the top's
  second ECO round, top-trim-5), SIGNOFF PASS, 29 checks passed (setup
  +28.2 ps, hold +2.3 ps, every pin within its slew limit).
- The own checks on the same databases pass: scan shift at both levels,
  flat timing (flat-6: setup +25.0 ps at SS, hold +0.4 ps at FF), IR over
  both levels (VDD 1.67%, VSS 1.83% at 1.25 x peak, against 3%) and the cell
  mix.

The build that these runs judged was made by `make` in one clone in several
calls (runs/release_rebuild.rst), not by one
`make signoff` from a clean checkout, so release 1.0 has not been made (open
items). The RTL changed after its first freeze (ddf7aa6) for three closure
fixes, each named by the report or test that asked for it (doc/plan.rst).
Figures come from the runs named in the table, and the records in `runs/`
hold the tool's own lines.

## Targets and results

Runs: the recorded sign-off runs at 9978703, the partition's on release-4's second ECO round (**rg-rec-5**: build/signoff/xbar_rowgroup) and the top's on release-5's second ECO round, top-trim-5 (**top-rec-5**: build/signoff/xbar_top); the own checks name theirs. Rows marked top-trim-1, top-rec or place/cts stages are from earlier runs (runs/runs.csv) and were not run again.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Output occupancy, peak workload (64-byte packets) | at least 95% | 99.33% (lowest output) on RTL, on the routed top netlist with the partitions as RTL, and on the routed top with the four routed partition netlists, in four draws of power-up values | bench `workload`; gatesim in rg-rec-5 and top-rec-5; `make exit-criteria` on top-trim-5 with the release-4 partition, lowest output 99.33% (runs/release_rebuild.rst) | met |
| Latency, header in to header out, no contention | at most 14 cycles | 10 on RTL, on the routed top netlist (partitions as RTL) and on the routed top with the routed partitions, largest and smallest of 832 packets | bench `latency`; gatesim in rg-rec-5 and top-rec-5; `make exit-criteria` on top-trim-5 with the release-4 partition | met |
| Credit loop, top queue read to partition counter | at most 4 cycles | 3 | `make credit-loop` | met |
| Occupancy with mixed packet sizes | reported | 63.9% (average), 45.0% lowest output | bench `mixed` | head-of-line limit, see the plan |
| Memory BIST through the TAP, all 64 macros | passes | passes, fault detected, 2,720 cycles at most, on the routed netlist of each level and on both together | bench `mbist`; gatesim in rg-rec-5 and top-rec-5; `make exit-criteria` on top-trim-5 with the release-4 partition | met |
| Gate-level bench | passes | partition 24 of 24, top 24 of 24 (synthesized and routed netlists, four draws of power-up values; at the top the partitions run as RTL) | rg-rec-5, top-rec-5 | met |
| Bench coverage | 90% of lines and branches | 100% lines, 99.7% branches | top-rec-5 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | top-rec-5 | met |
| Partition cells | about 21,000 (ceiling 42,000) | 20,803 at synthesis, 24,713 routed | rg-rec-5, `make cell-mix` on release-5 | met |
| Top cells | about 37,000 at synthesis by the plan (ceiling 34,000) | 40,448 at synthesis, 49,394 routed (2,809 hold buffers); table by unit in the plan (top-rec) | top-rec-5, `make cell-mix` on top-trim-5 | over the ceiling, listed in the plan |
| Setup at SS, partition | slack at least 0 | +19.1 ps, extracted, 5% OCV, every mode | rg-rec-5 | met |
| Hold at SS and FF, partition | slack at least 0 | +0.4 ps at FF | rg-rec-5 | met |
| Setup at SS, top | slack at least 0 | +28.2 ps, extracted, 5% OCV, every mode (`out7_ready` into the egress skid buffer); top-rec-4 had -120.5 ps on the BIST nets into `u_rowgroup0` | top-rec-5 | met |
| Hold at SS and FF, top | slack at least 0 | +2.3 ps at FF, +17.3 ps at SS | top-rec-5 | met |
| Flat timing across both levels, every mode, SS and FF | slack at least 0 | setup +25.0 ps at SS (func, capture, mbist), shift +575.2 ps; hold +0.4 ps at FF and +17.3 ps at SS; every driver annotated; flat-5 on release-4 had -144.0 ps | `make flat-timing` on release-5's databases (flat-6) | met |
| Slew and clock limits, partition | Liberty's and the SDC's | every pin within its limit; clock slew and port skew met | rg-rec-5 | met |
| Slew and clock limits, top | Liberty's and the SDC's | every pin within its limit, worst `u_rowgroup0/scan_in[3]` 199.2 ps at SS (158 pins over before the first ECO round, 3 before the second); clock slew and port skew met | top-rec-5 | met |
| Routing, DRC, LVS, grid | no fault | router 0 violations at both levels, also after the ECO rounds; DRC, LVS, routing, grid and placement pass at both levels (the top's DRC on 178 of its 888 windows, as the command samples them) | rg-rec-5, top-rec-5 | met |
| Partition abstract at the top | the LEF the top was built with | the same: the abstract's obstructions cover the outline, so placed and routed partitions give one view | top-rec-5 (`macros`) | met |
| Hold buffers (R12) | reported | partition 1,182 (42 at register-file inputs); top 2,809 (205 at register-file inputs; 2,793 after the clock tree) | `make cell-mix` on release-5 (trim variants; top-trim-5) | reported |
| Partition start utilization | 52% | 52.7% | place-5 | met |
| Channels between partitions | at most 10 um | 6.276 um | top-place-3 | met |
| Outline | partition at most 10,225 um2, top at most 87,150 um2 | 10,220 um2; 87,145 um2 | rg-rec-5, top-rec-5 (`goals`) | met |
| SLVT share of cells | at most 32% | partition 15.3%, top 8.8% | `make cell-mix` on release-5 | met |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; supply to M8 and M9 | `routing` in rg-rec-5 and top-rec-5 | met |
| Scan chains | in partition, at most 500 flops | 12 of 326 to 327 per partition; 14 at the top | trim-1, top-trim-1; 62 chains of the top with four partition copies in release-5 | met |
| Scan shift through every chain | passes | partition 3,914 flops in 12 chains; top with four partition copies 22,028 flops in 62 chains | `make scan-shift-rowgroup` and `make scan-shift-top` on release-5 | met |
| Static IR drop at 1.25 x peak, both levels, at the bumps | at most 3% per rail | VDD 1.67%, VSS 1.83% (the levels' worst drops added; at 1.0 x peak the partition drops 0.49% and 0.50% of its 1.4% share, the top 0.84% and 0.97% of its 1.0%); estimates, since the register files count 2.5 mW each | `make ir-report` on rg-rec-5 and top-rec-5; `ir` in both | met |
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

## Open items

No check of either level's recorded run fails, so `signoff/pending` is gone.
What stays open or thin:

- Release 1.0 has not been made. Its bar is one `make signoff` from a clean
  checkout at the release commit, then `signoff run --release` at both
  levels. The databases that rg-rec-5 and top-rec-5 judged were built by
  `make` in one clone: the partition from a fresh clone at b96b5d8 (release-4,
  in four calls, each after a flow fault that the call found was fixed), and
  the top again from synthesis at b3bcc22 (release-5, `make final-top` and
  `make signoff`, whose top run failed only on the pending rows, which were
  then dropped and both runs repeated by `signoff run` at 9978703). No clean
  build was run at 9978703 or later. `signoff run --release` on these same
  databases, into folders of their own, ends SIGNOFF PASS at both levels
  (runs/release_rebuild.rst); that is a check of these databases, not the
  release.
- Thin margins: hold is +0.4 ps in the partition (rg-rec-5) and in flat
  timing at FF (flat-6), +2.3 ps at the top; the worst slew at the top is
  199.2 ps against 200 ps, on `u_rowgroup0/scan_in[3]`. The partitions' scan
  pins are not chained along their channels like their control pins: their
  nets from the scan ports on the die's south edge still go round the
  partitions (61 of the 120 nets that global routing routes round a
  partition end on a scan pin or port), and only the ECO rounds buffer them
  along their routes.
- Top setup is bound by the ready inputs (`out*_ready`, 450 ps outside):
  +28.2 ps at SS after the first ECO round moved 1,806 cells to SLVT; before
  it, sign-off's extraction of the routed top read -30.6 ps on 775 endpoints
  under the round's 12 ps margin.
- The top's ECO rounds route every signal net again from the global route's
  guides (`ECO_REROUTE_ALL`, 15 minutes a round), because the incremental
  router stopped on a pin of an untouched net (DRT-1231) and a second router
  call in the same session did not recover. A full reroute moves every wire,
  so a round's fixes are judged only by the next extraction; the second
  round found the BIST paths 221 ps late that the first round's extraction
  had not shown.
- Detailed routing no longer takes most of the build time: without the clock
  trees' non-default rule the partition routes in 8 minutes and each of its
  ECO rounds in 2, the top in 16 (release-4) and 21 minutes (release-5)
  (runs/route_time.rst, runs/release_rebuild.rst). The top's M5 strap
  pairs, the other suspect, were not changed.
- Insertion delay is about 580 ps at SS at both levels: the partitions' own
  trees take 277 ps, the trunk to their pins 208 ps, and the top's registers
  are delayed to match. It was not reduced.
- The review of the power plan (design review, P1 and P2) found that the
  top's IR analysis draws each partition's current at one node, which can
  under-report the drop at the partitions' outer feed columns, and that no
  pad covers the top's region south of 42 um or north of 208 um. Sign-off
  measures the top within its share; neither point has a run of its own.
- The top's ECO repairs hold on the partition's views with a flow-only derate
  of 0.9025 on their early arcs, because a view's clock-to-output arc is the
  latest arrival at its corner (doc/constraints.rst). Sign-off times the
  views with the standard 5% derate; only flat timing sees the earliest
  arrival.
- Three mutants of the default draw survive (3, 12 and 91), so the mutant
  check catches 28 of 30 and 19 of 20 (`signoff run --only mutants` at
  0558fce; CI runs the same check on every landing). None
  changes what the specification defines at a port.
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
- The four-state check (`make xcheck`) runs Icarus on a copy of one partition
  file with seven variable selects rewritten, because Icarus cannot read them.
- The scan shift simulation checks each chain's length and the total, not the
  order of flops in a chain, and runs without delays.
- The protocol model assumes that a link scheduler takes a close event in the
  cycle it is sent. The RTL takes it one cycle later and relies on the stored
  word count lagging by a cycle. The bench's early-last cases pass, and no
  model of the RTL's own timing exists.
- `make handoff` built and read back every view of both levels on the
  databases of rg-rec-5 and top-rec-5 (handoff-5, at 9978703,
  runs/release_rebuild.rst). It is not a release set, since no release has
  been made.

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
