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

*Signal wires of the routed top (top-route-2, built at 8e90ac9); the partitions are drawn as their abstracts.*

**Status: not signed off.** Both levels are routed to GDS with no router
violation: the partition in eco-2 (route-4 and the ECO stage, b37dbb5) and the
top in top-route-2 (8e90ac9, on the partition's route-4 views). The
partition's recorded whole sign-off run (build/signoff/xbar_rowgroup, at
0b246f4) ends SIGNOFF OPEN: 27 checks pass, and 56 data pins over the slew
limit stand on the pending list. The top's recorded run (build/signoff/xbar_top,
at a109d21) ends SIGNOFF FAIL: 26 checks pass, DRC, LVS, IR, gatesim and
clocks among them; setup misses by 4.2 ps and hold by 1.1 ps (these two rows
joined the pending list after the run had read it), 40 long nets are over the
slew limit, and the levels check follows the partition's OPEN. The RTL
changed after its first freeze (ddf7aa6) for three closure fixes, each named
by the report or test that asked for it: the egress keeps `out{o}_ready` off
the output scheduler (three-word skid buffer), the ingress credit ports are
masked while `fabric_ready` is low (a gate-level power-up failure), and the
top has 14 scan chains of its own (62 in all). The misses stand in
`signoff/pending` and below. Figures come from the runs named in the table;
the records in `runs/` hold the tool's own lines.

## Targets and results

Runs: the partition's recorded sign-off run on eco-2 (**rg-rec**: build/signoff/xbar_rowgroup at 0b246f4) and the top's on top-route-2 (**top-rec**: build/signoff/xbar_top at a109d21); the own checks name theirs.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Output occupancy, peak workload (64-byte packets) | at least 95% | 99.33% (lowest output) on RTL and on the routed top with its routed partitions, in four draws of power-up values | bench `workload`; gatesim in rg-rec and top-rec (runs/exit_criteria.rst) | met |
| Latency, header in to header out, no contention | at most 14 cycles | 10 on RTL and on the routed top, largest and smallest of 832 packets | bench `latency`; gatesim in rg-rec and top-rec (runs/exit_criteria.rst) | met |
| Credit loop, top queue read to partition counter | at most 4 cycles | 3 | `make credit-loop` | met |
| Occupancy with mixed packet sizes | reported | 63.9% (average), 45.0% lowest output | bench `mixed` | head-of-line limit, see the plan |
| Memory BIST through the TAP, all 64 macros | passes | passes, fault detected, 2,720 cycles at most, on every netlist of both levels | bench `mbist`; gatesim in rg-rec and top-rec | met |
| Gate-level bench | passes | partition 24 of 24, top 24 of 24 (synthesized and routed netlists, four draws of power-up values) | rg-rec, top-rec | met |
| Bench coverage | 90% of lines and branches | 100% lines, 99.7% branches | top-rec | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | top-rec | met |
| Partition cells | about 21,000 (ceiling 42,000) | 20,803 at synthesis, 24,700 routed | rg-rec, `make cell-mix` on eco-2 | met |
| Top cells | about 37,000 at synthesis by the plan (ceiling 34,000) | 40,484 at synthesis, 49,231 routed (2,482 hold buffers); table by unit in the plan | top-rec, `make cells-by-unit` on top-route-2 | over the ceiling, listed in the plan |
| Setup at SS, partition | slack at least 0 | +8.5 ps, extracted, 5% OCV, every mode | rg-rec | met |
| Hold at SS and FF, partition | slack at least 0 | +1.9 ps | rg-rec | met |
| Setup at SS, top | slack at least 0 | -4.2 ps, 13 endpoints (`out0_ready` into the egress skid words) | top-rec | **missed** |
| Hold at SS and FF, top | slack at least 0 | -1.1 ps at FF, 4 endpoints (partition error pins into the configuration unit) | top-rec | **missed** |
| Flat timing across both levels, every mode, SS and FF | slack at least 0 | setup -4.2 ps at SS (the top's own miss); hold -7.0 ps at SS and -20.3 ps at FF on partition-to-top paths, where the partitions' registers are clocked 81 ps ahead of the top's at FF; every driver annotated | `make flat-timing` on rg-rec and top-rec (flat-3) | **missed** |
| Slew and clock limits, partition | Liberty's and the SDC's | 56 data pins over 200 ps at SS (worst 243 ps), one clock gate pin at 202 ps at TT; clock slew and port skew met | rg-rec | **missed** |
| Slew and clock limits, top | Liberty's and the SDC's | 40 pins over 200 ps at SS (long nets from the south edge to the partitions' pins, worst 601 ps); clock slew and port skew met | top-rec | **missed** |
| Routing, DRC, LVS, grid | no fault | router 0 violations at both levels; DRC, LVS, routing, grid and placement pass at both levels (the top's DRC on 178 of its 888 windows, as the command samples them) | rg-rec, top-rec | met |
| Partition abstract at the top | the LEF the top was built with | the same: the abstract's obstructions cover the outline, so placed and routed partitions give one view | top-rec (`macros`) | met |
| Hold buffers (R12) | reported | partition 1,217 (14 at register-file inputs); top 2,482 (341 at register-file inputs; 4,118 in top-route-1) | `make cell-mix` on eco-2 and top-route-2 | reported |
| Partition start utilization | 52% | 52.7% | place-5 | met |
| Channels between partitions | at most 10 um | 6.276 um | top-place-3 | met |
| Outline | partition at most 10,225 um2, top at most 87,150 um2 | 10,220 um2; 87,145 um2 | rg-rec, top-rec (`goals`) | met |
| SLVT share of cells | at most 32% | partition 15.2%, top 5.3% | `make cell-mix` on eco-2 and top-route-2 | met |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; supply to M8 and M9 | `routing` in rg-rec and top-rec | met |
| Scan chains | in partition, at most 500 flops | 12 of 326 to 327 per partition; 14 at the top | eco-2, top-route-2 | met |
| Scan shift through every chain | passes | partition 3,914 flops in 12 chains; top with four partition copies 22,028 flops in 62 chains | `make scan-shift-rowgroup` on eco-2, `make scan-shift-top` on top-route-2 | met |
| Static IR drop at 1.25 x peak, both levels, at the bumps | at most 3% per rail | VDD 1.68%, VSS 1.76% (the levels' worst drops added; at 1.0 x peak the partition drops 0.51% and 0.50% of its 1.4% share, the top 0.83% and 0.91% of its 1.0%); estimates, since the register files count 2.5 mW each | `make ir-report` on rg-rec and top-rec; `ir` in both | met |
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
| `make signoff` | both levels to GDS with the partition's ECO, the partition's and then the top's recorded sign-off run, then the scan shift, flat timing, IR and cell-mix checks |
| `make rowgroup-final`, `make rowgroup-views` | the partition to GDS, and its hand-off views (LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF, SDC, mean clock arrival per corner) |
| `make handoff` | the hand-off set in `build/handoff` from the final databases and the recorded sign-off runs: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF per corner and SDC per mode of both levels, each read back once, with the bump map, the grid description and the IR and timing reports |
| `make rowgroup-eco` | the ECO on the partition's routed database, into the `eco` variant, which sign-off and the views read |
| `make final-top`, `make grt-top`, `make top-from-floorplan`, `make top-from-cts`, `make top-from-route` | the top to GDS or through global routing, or from its saved floorplan, clock tree or routed database |
| `make rowgroup-route-trial`, `make top-route-trial` | global routing of a placed level, to judge a floorplan change |
| `make scan-shift-rowgroup`, `make scan-shift-top`, `make flat-timing`, `make cell-mix`, `make ir-report`, `make cells-by-unit` | own checks on the final netlists (scan shift, flat timing, threshold-voltage mix and hold buffers, IR over both levels at 1.25 x peak) and the top's cells by unit |
| `make model` | the credit protocol models (Murphi), outside CI |
| `make xcheck`, `make credit-loop` | four-state reset check in Icarus, and the credit loop bound |

Build outputs go to `build/`, which is not part of the repository.

## Open items

Each failing or unmet item also stands in `signoff/pending` with its figure
and reason.

- Partition (eco-2): 56 data pins over the 200 ps slew limit at SS (worst
  243 ps) and one register-file clock gate pin at 202 ps at TT. The ECO stage
  (`make rowgroup-eco`) repaired on placement parasitics with a 25% margin and
  did not reach them, because the routed database holds no global route to
  estimate from (runs/rowgroup_eco.rst). The ECO also leaves two clock buffers
  per partition without loads, whose sinks it moved to buffer copies.
- Top (top-route-2): setup misses by 4.2 ps on 13 endpoints, from
  `out0_ready` into the egress skid words, which it still enables through a
  buffer tree; a skid buffer with pointers would take it off those enables.
  Hold misses by 1.1 ps at FF on 4 endpoints from the partitions' error pins,
  because the top was built on the views of route-4 and is judged on those of
  eco-2. 40 long nets from the south edge to the partitions' pins are over the
  slew limit (worst `u_rowgroup0/mbist_start`, 601 ps), since the flow's 30%
  margin does not cover how far the global route's estimate lies under their
  extraction. These need an ECO on the routed top, or buffering of those nets
  along their channels in the next build.
- The levels check follows the partition's recorded run, which is OPEN.
- Flat timing (flat-3) misses hold by 20.3 ps at FF and 7.0 ps at SS on paths
  from the partitions into the top. At FF the partitions' registers are
  clocked 81 ps ahead of the top's, because the top's tree is balanced to
  them at SS only. The top's own sign-off on the partition's views sees only
  -1.1 ps on those paths, and the views' clock-to-output at FF has not yet
  been traced against the flat netlist.
- Detailed routing takes 2 to 3 hours at each level (runs/route_time.rst).
  In the partition the early passes fight clock nets that carry the tree
  builder's double-spacing rule (98% of the violations after the ECO's third
  pass; 328 of its 956 clock nets carry the rule); at the top they sit at its
  M5 strap pairs (57%). Neither fix (no rule on the partition's clock nets,
  fewer M5 straps over the top's logic) has been built yet.
- Insertion delay is about 580 ps at SS at both levels: the partitions' own
  trees take 278 ps, the trunk to their pins 208 ps, and the top's registers
  are delayed to match. It was not reduced in this round; the top's hold
  buffers fell from 4,118 to 2,482 without it.
- The review of the new power plan (design review, P1 and P2) found that the
  top's IR analysis draws each partition's current at one node, which can
  under-report the drop at the partitions' outer feed columns, and that no
  pad covers the top's region south of 42 um or north of 208 um. Sign-off
  measures the top within its share; neither point has a run of its own.
- Four mutants of the default draw survive (3, 12, 91, 95). Each changes
  behaviour by at most one cycle where no port can show it under the
  specification: the BIST engine's drain count, a read clock gate's test
  enable while `scan_en` is held low, the settle cycle of an output's
  deficit flags (hidden by the 9-word minimum packet), and a one-cycle start
  delay that words already in the top queue cover.
- The four-state check (`make xcheck`) runs Icarus on a copy of one partition
  file with seven variable selects rewritten, because Icarus cannot read them.
- The scan shift simulation checks each chain's length and the total, not the
  order of flops in a chain, and runs without delays.
- The protocol model assumes that a link scheduler takes a close event in the
  cycle it is sent. The RTL takes it one cycle later and relies on the stored
  word count lagging by a cycle. The bench's early-last cases pass, and no
  model of the RTL's own timing exists.
- `make handoff` built and read back every view once (handoff-1) from the
  earlier databases (route-4, top-route-1). On the final databases
  (handoff-2) the partition's set and most of the top's read back, and the
  top's TT read-back stopped on an OpenROAD crash while it read the SDC
  (runs/handoff.rst); it was not repeated.

## Documents

- `doc/plan.rst`: the plan (structure, latency, sizing, clocks, floorplan, RTL freeze)
- `doc/interface.rst`: ports, packet format, credits, registers, TAP, resets
- `doc/constraints.rst`, `doc/power.rst`: constraints, port budgets, floorplan and views; power grid and IR split
- `doc/protocol_model.rst`: the credit protocol models and what they found
- `doc/design_review.rst`: the review findings, the tests that cover them and their state
- `doc/integration.rst`: notes for chip integration: views, outline and pins, clock, resets, power, test access, tiling
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the recorded sign-off runs, written
  by `signoff run --record`
