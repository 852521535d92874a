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

![Routed partition: ingress at the west, four macro pairs, links at the east](runs/xbar_rowgroup_routed.png)

*Signal wires of the routed partition (M6 in light blue runs over the macros), run route-4 at 85e451c.*

**Status: not signed off.** The RTL is frozen (last RTL change ddf7aa6).
The partition is routed to GDS (route-4 at 85e451c, 0 router violations) and
its views are written. Partial sign-off runs on it (`--only timing` and
`--only placement,macros,grid,routing,antenna,drc,lvs`) pass slack in every
mode and corner, placement, grid, macros, routing, DRC and LVS, and fail on 83 data
pins and 17 clock pins over their slew limits and two port registers 0.2 ps
over the port skew bar. Its whole run (function, logic, power and IR groups too) and
everything at the top past its first clock trees are not done yet. Bench,
coverage and mutant figures come from
`signoff run signoff/xbar_top.toml --only lock,design,bench,coverage,mutants`
(the CI step) on commit ea0597f, equal to those at 4fae9a0.

## Targets and results

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Output occupancy, peak workload (64-byte packets) | at least 95% | 99.33% (lowest output) | bench `workload`, RTL, ea0597f | met on RTL; netlist not run |
| Latency, header in to header out, no contention | at most 14 cycles | 10 | bench, RTL, ea0597f | met on RTL |
| Credit loop, top queue read to partition counter | at most 4 cycles | 3 | `make credit-loop`, ea0597f | met |
| Occupancy with mixed packet sizes | reported | 63.9% (average), 45.0% lowest output | bench `mixed`, ea0597f | head-of-line limit, see the plan |
| Memory BIST through the TAP, all 64 macros | passes | passes, fault detected, 2,720 cycles at most | bench `mbist`, ea0597f | met on RTL; netlist not run |
| Bench coverage | 90% of lines and branches | 100% lines, 99.7% branches | CI, ea0597f | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | CI, ea0597f | met |
| Partition cells | about 21,000 (ceiling 42,000) | 20,811 at synthesis | route-4 (85e451c) | met |
| Top cells | about 17,000 (ceiling 34,000) | 37,185 at synthesis | synthesis of top-place-4 (85e451c) | **missed** |
| Setup at SS, partition | slack at least 0 | +4.8 ps routed, extracted, 5% OCV, every mode | `signoff run --only timing` on route-4 | met (partial run) |
| Hold at SS and FF, partition | slack at least 0 | +0.6 ps (FF), +16.7 ps (SS) | `signoff run --only timing` on route-4 | met (partial run) |
| Slew and clock limits, partition | Liberty's and the SDC's | 83 data pins over 200 ps at SS, 17 clock pins over 60 ps at TT, port skew 50.2 ps (limit 50) | `signoff run --only timing` on route-4 | **missed** |
| Routing, DRC, LVS, grid, partition | no fault | router 0 violations; routing, DRC, LVS (traced), grid, macros, placement pass | route-4, `signoff run --only ...` | met (partial run) |
| Hold buffers (R12) | reported | partition 873 after the tree, 1,216 at global route; top 6,949 and 7,574 after its first trees | cts-5, route-4, top-cts-1 and -2 | top **missed** |
| Setup at SS, top | slack at least 0 | -169.4 ps after the tree (flow mode, scan ports to partition pins) | top-cts-2 (b7a5f99) | **missed** |
| Partition start utilization | 52% | 52.7% | place-5 | met |
| Channels between partitions | at most 10 um | 6.276 um | top-place-3 | met |
| SLVT share of cells | at most 32% | 22.9% (partition) | place-4 | top not measured |
| Routing layers | partition M1 to M6, top M1 to M7 | partition signals on M2 to M6, supply to M8 | sign-off routing check on route-4 | partition met; top not routed |
| Scan chains | in partition, at most 500 flops | 12 of 326 to 327 per partition, 12 of 483 to 484 at the top | route-4, top-place-4 | met |
| Scan shift through every chain | passes | 12 chains of 326 and 327, 3,914 flops, on the routed partition | `make scan-shift-rowgroup` on route-4 | partition met; top not run |
| Static IR drop at 1.25 x peak, both levels | at most 3% per rail | VDD 2.60%, VSS 4.71% (estimates) | power note, placed databases | **VSS missed** |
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
| `make signoff` | both levels to GDS, the partition's and then the top's whole sign-off run, then the scan shift, flat timing and IR checks |
| `make rowgroup-final`, `make rowgroup-views` | the partition to GDS, and its hand-off views (LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF, SDC) |
| `make final-top`, `make top-from-floorplan` | the top to GDS, or from its saved floorplan when only the partition's views changed |
| `make rowgroup-route-trial`, `make top-route-trial` | global routing of a placed level, to judge a floorplan change |
| `make scan-shift-rowgroup`, `make scan-shift-top`, `make flat-timing` | own checks on the final netlists |
| `make model` | the credit protocol models (Murphi), outside CI |
| `make xcheck`, `make credit-loop` | four-state reset check in Icarus, and the credit loop bound |

Build outputs go to `build/`, which is not part of the repository.

## Open items

Each failing or unmet item also stands in `signoff/pending` with its figure
and reason.

- The partition's slew misses (83 data pins at SS, 17 clock pins at TT) and
  two port registers 0.2 ps over the port skew bar need an ECO on the routed
  database. Its whole sign-off run has not been made.
- The partition's detailed routing took 2 h 56 min on 8 threads (26 passes,
  the first three of 30 to 46 minutes each, at cell pins on M2 and M3). The
  grid's 14,000 via stacks from the M2 rails to the M5 straps (a pair every
  2.7 um) are the suspected cause; this is not checked against a violation
  map.
- The top's first clock trees give its registers 725 to 762 ps of insertion
  at SS and need 6,949 hold buffers (7,574 with the chains in stitch order,
  top-cts-2). The cause is not yet known. The top's chains keep their stitch
  order, because ordering by clock arrival made links across the region.
- The top has 37,185 cells at synthesis, over the specification's ceiling of
  34,000. A third of them are the 32 queue wrappers with their BIST
  multiplexers and comparators, and the configuration unit takes 3,750.
- The VSS drop estimate over both levels is 4.71% at 1.25 times the plan's
  power, against 3%. The partition's east end lies 76 um from its last VSS
  bump (the power note gives the width that closes it), and the top's
  analysis counts the partitions' current twice through their full-width M8
  pins.
- The partition's macro clock taps lead their pin registers by 0.8 to 83 ps
  (median 36 ps), not the planned 50 ps, because taps are only the tree's
  buffer outputs.
- Not yet done: the top's routing, GDS and views, the whole sign-off runs of
  both levels, flat timing, the scan shift simulation on the top's netlist,
  and gate-level runs of the bench.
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

## Documents

- `doc/plan.rst`: the plan (structure, latency, sizing, clocks, floorplan, RTL freeze)
- `doc/interface.rst`: ports, packet format, credits, registers, TAP, resets
- `doc/constraints.rst`, `doc/power.rst`: constraints, port budgets, floorplan and views; power grid and IR split
- `doc/protocol_model.rst`: the credit protocol models and what they found
- `doc/design_review.rst`: the review findings, the tests that cover them and their state
- `runs/`: the table of runs and a record of each run that decided something
