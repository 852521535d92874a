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

![Placed top level: four partitions at the west, 32 top queue macros in four slices at the east](runs/xbar_top_placed.png)

*Cell density of the placed top level, run top-place-3 at commit e00f184.*

**Status: not signed off.** Both levels are synthesized and placed at full
size, with scan flops, clock gates, OCV and uncertainty in their timing. The
partition has also been through clock tree synthesis. Nothing is routed yet,
so there is no GDS, no full `signoff run`, and no gate-level, equivalence,
power or IR figure from sign-off. The figures below come from the runs named
in each row (the run table in runs/). Bench, coverage and mutant figures come
from `signoff run signoff/xbar_top.toml --only lock,design,bench,coverage,mutants`
(the CI step) on commit 4fae9a0. The RTL is not frozen yet.

## Targets and results

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Output occupancy, peak workload (64-byte packets) | at least 95% | 99.33% (lowest output) | bench `workload`, RTL, 4fae9a0 | met on RTL; netlist not run |
| Latency, header in to header out, no contention | at most 14 cycles | 10 | bench, RTL, 4fae9a0 | met on RTL |
| Credit loop, top queue read to partition counter | at most 4 cycles | 3 | `make credit-loop` | met |
| Occupancy with mixed packet sizes | reported | 63.9% (average), 45.0% lowest output | bench `mixed`, 4fae9a0 | head-of-line limit, see the plan |
| Memory BIST through the TAP, all 64 macros | passes | passes, fault detected, 2,720 cycles at most | bench `mbist`, 4fae9a0 | met on RTL; netlist not run |
| Bench coverage | 90% of lines and branches | 100% lines, 99.7% branches | CI, 4fae9a0 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | CI, 4fae9a0 | met |
| Partition cells | about 21,000 (ceiling 42,000) | 20,811 at synthesis | trial syntheses at ddf7aa6 | met |
| Top cells | about 17,000 (ceiling 34,000) | 36,155 at synthesis | top-place-2 (fd20e44) | **missed** |
| Setup at SS, partition | slack at least 0 | +75.5 ps placed, ideal clocks | place-5 (e6c1c85) | not yet routed |
| Setup at SS, top | slack at least 0 | +51.0 ps placed, ideal clocks | top-place-3 (e00f184) | not yet routed |
| Hold at SS and FF | slack at least 0 | +10 ps after repair, 3,127 hold buffers | cts-3 (4206918), partition only | not signed off |
| Partition start utilization | 52% | 52.7% | place-5 | met |
| Channels between partitions | at most 10 um | 6.276 um | top-place-3 | met |
| SLVT share of cells | at most 32% | 22.9% (partition) | place-4 | top not measured |
| Routing layers | partition M1 to M6, top M1 to M7 | set in the flow | floorplan check | not yet routed |
| Scan chains | in partition, at most 500 flops | 12 of 326 to 327 per partition | place-4 | top chains not stitched |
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
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants), the model's tests, the partition through global placement with its floorplan and scan check, and the early sign-off of both levels |
| `make model` | the credit protocol models (Murphi), outside CI |
| `make xcheck`, `make credit-loop` | four-state reset check in Icarus, and the credit loop bound |
| `make rowgroup-place`, `make place-top` | each level through placement |

Build outputs go to `build/`, which is not part of the repository.

## Open items

- The top has 36,155 cells at synthesis, over the specification's ceiling of
  34,000. A third of them are the 32 queue wrappers with their BIST
  multiplexers and comparators, and the configuration unit takes 3,750.
- The VSS drop estimate over both levels is 4.71% at 1.25 times the plan's
  power, against 3%. The partition's east end lies 76 um from its last VSS
  bump (the power note gives the width that closes it), and the top's
  analysis counts the partitions' current twice through their full-width M8
  pins.
- The partition's clock tree needs 3,127 hold buffers, about 2,750 of them on
  scan links between gated branches. Ordering the chains by clock arrival
  after the tree is the next step.
- The top's sign-off configuration points the partition's Liberty at views
  that only a routed partition will produce, so the early run of the top does
  not judge paths into the partition yet.
- Not yet done: routing, GDS and views of both levels, the top's scan chains,
  the full sign-off runs, the scan shift simulation through every chain,
  flat timing across the levels, and gate-level runs of the bench.
- Four mutants of the default draw survive (3, 12, 91, 95). Each changes
  behaviour by at most one cycle where no port can show it under the
  specification: the BIST engine's drain count, a read clock gate's test
  enable while `scan_en` is held low, the settle cycle of an output's
  deficit flags (hidden by the 9-word minimum packet), and a one-cycle start
  delay that words already in the top queue cover.
- The four-state check (`make xcheck`) runs Icarus on a copy of one partition
  file with seven variable selects rewritten, because Icarus cannot read them.
- The protocol model assumes that a link scheduler takes a close event in the
  cycle it is sent. The RTL takes it one cycle later and relies on the stored
  word count lagging by a cycle. The bench's early-last cases pass, and no
  model of the RTL's own timing exists.

## Documents

- `doc/plan.rst`: the plan (structure, latency, sizing, clocks, floorplan)
- `doc/interface.rst`: ports, packet format, credits, registers, TAP, resets
- `doc/constraints.rst`, `doc/power.rst`: constraints and port budgets, power grid and IR split
- `doc/protocol_model.rst`: the credit protocol models and what they found
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
