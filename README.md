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

*Signal wires of the routed top (top-route-1 at 46d95b6); the partitions are drawn as their abstracts.*

**Status: not signed off.** The RTL is frozen (last RTL change ddf7aa6). Both
levels are routed to GDS with no router violation: the partition in route-4
(85e451c) and the top in top-route-1 (46d95b6, on the partition's route-4
views). Each level has a recorded whole sign-off run: the partition's ends
SIGNOFF OPEN (rowgroup-whole-4: 24 checks pass, every miss is on the pending
list) and the top's SIGNOFF FAIL (top-whole-1). The misses stand in
`signoff/pending` and below. Figures come from the runs named
in the table; the records in `runs/` hold the tool's own lines.

## Targets and results

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Output occupancy, peak workload (64-byte packets) | at least 95% | 99.33% (lowest output) on RTL; the bench's 95% assertion also passes on both routed netlists | bench `workload`; rowgroup-gatesim-1, top-gatesim-1 | met |
| Latency, header in to header out, no contention | at most 14 cycles | 10 on RTL; the bound's assertion passes on both routed netlists | bench `latency`; rowgroup-gatesim-1, top-gatesim-1 | met |
| Credit loop, top queue read to partition counter | at most 4 cycles | 3 | `make credit-loop` | met |
| Occupancy with mixed packet sizes | reported | 63.9% (average), 45.0% lowest output | bench `mixed` | head-of-line limit, see the plan |
| Memory BIST through the TAP, all 64 macros | passes | passes, fault detected, 2,720 cycles at most, also on both routed netlists | bench `mbist`; rowgroup-gatesim-1, top-gatesim-1 | met |
| Gate-level bench, partition netlists | passes | 24 of 24 (synthesized and routed, four draws of power-up values) | rowgroup-gatesim-1 (9692975) | met |
| Gate-level bench, top netlists | passes | routed top 12 of 12; synthesized top 9 of 12: with random power-up values (seed 3) tests config, mixed and ready fail the credit check | top-gatesim-1 (9692975) | **missed** |
| Bench coverage | 90% of lines and branches | 100% lines, 99.7% branches | top-whole-1 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | top-whole-1 | met |
| Partition cells | about 21,000 (ceiling 42,000) | 20,803 at synthesis, 24,608 routed | rowgroup-whole-4, `make cell-mix` on route-4 | met |
| Top cells | about 17,000 (ceiling 34,000) | 37,149 at synthesis, 47,232 routed (4,118 hold buffers) | top-whole-1, `make cell-mix` on top-route-1 | **missed** |
| Setup at SS, partition | slack at least 0 | +4.8 ps, extracted, 5% OCV, every mode | rowgroup-whole-4 (route-4) | met |
| Hold at SS and FF, partition | slack at least 0 | +0.6 ps | rowgroup-whole-4 (route-4) | met |
| Setup at SS, top | slack at least 0 | -9.5 ps, 11 endpoints (egress ready inputs to the output schedulers) | top-whole-1 | **missed** |
| Hold at SS and FF, top | slack at least 0 | +2.0 ps | top-whole-1 | met |
| Flat timing across both levels, every mode, SS and FF | slack at least 0 | setup +8.7 ps; hold -5.3 ps at SS and -11.8 ps at FF (egress ready inputs, against a mean that counts the partitions' registers) | `make flat-timing` on top-whole-1 and rowgroup-whole-2 | **missed** |
| Slew and clock limits, partition | Liberty's and the SDC's | 83 data pins over 200 ps at SS, 17 clock pins over 60 ps at TT, port skew 50.2 ps (limit 50) | rowgroup-whole-4 | **missed** |
| Slew and clock limits, top | Liberty's and the SDC's | 57 pins over 200 ps at SS (scan nets to the partitions), 2 clock pins at 73 ps at TT; port skew met | top-whole-1 | **missed** |
| Routing, DRC, LVS, grid | no fault | both levels: router 0 violations; routing, DRC, LVS (traced), grid, placement pass | rowgroup-whole-4, top-whole-1 | met |
| Partition abstract at the top | the LEF the top was built with | the routed partition's obstructions reach 0.216 um higher than the placed one's that the top was built on | top-whole-1 | **missed** |
| Hold buffers (R12) | reported | partition 1,216; top 4,118 (3,760 after its tree) | route-4, top-route-1, top-cts-5 | reported |
| Partition start utilization | 52% | 52.7% | place-5 | met |
| Channels between partitions | at most 10 um | 6.276 um | top-place-3 | met |
| SLVT share of cells | at most 32% | partition 15.2%, top 8.8% | `make cell-mix` on route-4 and top-route-1 | met |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; supply to M8 and M9 | routing check in both whole runs | met |
| Scan chains | in partition, at most 500 flops | 12 of 326 to 327 per partition, 12 of 483 to 484 at the top | route-4, top-place-4 | met |
| Scan shift through every chain | passes | partition 3,914 flops in 12 chains; top with four partition copies 21,460 flops in 60 chains | `make scan-shift-rowgroup` on route-4, `make scan-shift-top` on top-route-1 | met |
| Static IR drop at 1.25 x peak, both levels, at the bumps | at most 3% per rail | VDD 2.60%, VSS 3.61% (the levels' worst drops added: partition VSS 2.13% at its east end, top VSS 1.49% at `u_rowgroup1`) | `make ir-report` on rowgroup-whole-4 and top-whole-1 | **VSS missed** |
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
| `make signoff` | both levels to GDS, the partition's and then the top's whole sign-off run, then the scan shift, flat timing, IR and cell-mix checks |
| `make rowgroup-final`, `make rowgroup-views` | the partition to GDS, and its hand-off views (LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF, SDC, mean clock arrival per corner) |
| `make handoff` | the hand-off set in `build/handoff` from the final databases and the recorded sign-off runs: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF per corner and SDC per mode of both levels, each read back once, with the bump map, the grid description and the IR and timing reports |
| `make rowgroup-eco` | the ECO on the partition's routed database, into the `eco` variant (sign-off reads it with `-D variant=eco`) |
| `make final-top`, `make top-from-floorplan`, `make top-from-cts` | the top to GDS, or from its saved floorplan when only the partition's views changed, or from its saved clock tree |
| `make rowgroup-route-trial`, `make top-route-trial` | global routing of a placed level, to judge a floorplan change |
| `make scan-shift-rowgroup`, `make scan-shift-top`, `make flat-timing`, `make cell-mix` | own checks on the final netlists (scan shift, flat timing, threshold-voltage mix and hold buffers) |
| `make model` | the credit protocol models (Murphi), outside CI |
| `make xcheck`, `make credit-loop` | four-state reset check in Icarus, and the credit loop bound |

Build outputs go to `build/`, which is not part of the repository.

## Open items

Each failing or unmet item also stands in `signoff/pending` with its figure
and reason.

- Partition (route-4): 83 data pins over the 200 ps slew limit at SS, 17
  clock pins over 60 ps at TT and two port registers 0.2 ps over the port
  skew bar. The ECO stage (`make rowgroup-eco`) mended every clock slew and
  port skew miss in its first run (eco-1) by moving clock sinks, but it sized
  the data nets on wire-load models, because no parasitic estimate was made
  after the incremental route started, and lost setup (-11.3 ps) and hold
  (-8.4 ps) (runs/rowgroup_eco.rst).
  Sign-off therefore reads route-4; the ECO's next run estimates from the
  incremental global route first.
- Top (top-route-1): 11 setup endpoints miss by up to 9.5 ps at SS (egress
  ready inputs into the output schedulers), 57 scan nets between the top's
  scan ports and the partitions' scan pins are over the slew limit (up to
  843 ps), and two reset-synchronizer clock pins are at 73 ps at TT. All need
  an ECO on the routed top.
- The top was built on the placed partition's abstract; the routed partition's
  abstract reaches 0.216 um higher on every layer. DRC of the merged GDS
  passes, but sign-off's LEF check fails until the top is rebuilt from its
  floorplan on the final views (`make top-from-floorplan`).
- Static IR drop at the bumps: the partition's VSS drops 1.70% against its
  share of 1.4% at its east end, 76 um from the last VSS bump; the top drops
  1.03% (VDD) and 1.19% (VSS) against its 1%. The grids were not changed after
  routing.
- The synthesized top with random power-up values (seed 3) fails the bench's
  credit check in three tests; the routed top and the RTL with the same
  values pass. The cause is not known.
- Flat timing (both levels' netlists and extractions in one session) misses
  hold by up to 11.8 ps at FF on egress ready inputs: the SDC's port budgets
  count from the mean register arrival, which in a flat session includes the
  partitions' registers. The flat sessions also leave 1,873 drivers without
  parasitics, which is not explained yet.
- The top has 37,149 cells at synthesis and 47,232 routed, over the
  specification's ceiling of 34,000. A third of the synthesized cells are the
  32 queue wrappers with their BIST multiplexers and comparators; 4,118 of the
  routed ones are hold buffers, about 2,000 of them on the partitions' link
  outputs, where the partitions' trunk and the top's tree share only the
  port's wire.
- Register-file clock taps lead their pin registers by 0.8 to 83 ps in the
  partition (median 36 ps) and by -145 to +63 ps at the top (median +6.6 ps),
  not the planned 50 ps, because taps are only tree buffer outputs near the
  gate.
- Detailed routing is slow at both levels: 2 h 56 min for the partition
  (8 threads), 2 h 13 min for the top (8 threads), 3 h 40 min for the ECO's
  reroute (4 threads). Every pass sweeps the whole block. The partition's
  14,000 via stacks from the M2 rails to the M5 straps are the suspected cause
  there; this is not checked against a violation map.
- The partitions' views are written from route-4, so their mean register
  clock arrival (278 ps at SS in the view session) replaces the 308.4 ps of
  the partition's sign-off run that top-cts-5 was balanced to; the top's next
  tree uses the file that the views write.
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
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the recorded sign-off runs, written
  by `signoff run --record`
