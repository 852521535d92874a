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

*Signal wires of the routed top (release-13, after the third ECO round, top-guard-14); the partitions are drawn as their abstracts.*

**Status: main (release-13) is signed off at both levels: rg-rec-15 and
top-rec-15 are SIGNOFF PASS, both pass the release bars, and the own checks
pass on the final databases. Every clock pin of both levels is under the
SDC's 90 ps clock-path limit. Release 1.2 (tag `v1.2`) is the last tagged
release; its layout misses the SDC's clock-path limit at both levels (Open
items).**

Release-13 is the layout of main's RTL with the clock changes that hold every
clock pin to the SDC's 90 ps clock-path limit (0ab651d, d12abf2), built from
an empty build folder, and the top's third ECO round run to its end at
4b06218 (runs/release_rebuild.rst, "Release-13: clock-path slew" and
"Release-13: the top's third ECO round"). The sign-off command does not
judge the clock-path limit: its electrical check holds a propagated clock's
pins to the design-wide 200 ps only, so `make clock-slew` stands in (Open
items).

- The partition: **rg-rec-15**, on its second ECO round, SIGNOFF PASS, 28
  checks passed (setup +60.6 ps at SS, hold +4.9 ps at FF, IR 0.68% against
  its 1.4% share, coverage 100% of lines and branches); release bars
  rg-rel-15, SIGNOFF PASS, 29 checks. Every clock pin is under 90 ps in
  every mode and corner, worst 78.6 ps at SS (clock-slew-14).
- The top: **top-rec-15**, on its third ECO round (the guard variant),
  SIGNOFF PASS, 29 checks passed (setup +30.3 ps at SS, hold +3.0 ps at FF,
  worst slew 189.4 ps against 200 ps, IR 0.98% against its 1.0% share,
  coverage 100% of lines and branches); release bars top-rel-15, SIGNOFF
  PASS, 30 checks. Every clock pin is under 90 ps in every mode and corner,
  worst 75.4 ps at SS (clock-slew-top-14). The third round's first start
  stopped in detailed routing on a pin without access point (DRT-1231) of a
  net that it had not touched; the round started again with that net
  unrouted (`flow/lib/eco_access_retry.sh`) and routed with 0 violations.
- Both levels: flat timing passes (flat-14, hold +3.0 ps at FF), scan
  shift passes (scan-14), the exit criteria pass on the routed netlists
  (exit-15, 28 of 28 runs, lowest output 95.50%), and the hand-off set was
  built and read back (handoff-13).

Releases, each with its figures, runs and commands in
runs/release_rebuild.rst:

- `v1.2` (00cf2c2): release-12, signed off by rg-rec-13 and top-rec-13
  ("Release 1.2 (release-12)"). Its layout misses the SDC's clock-path
  limit at both levels, in every mode and at every corner (Open items).
- `v1.1` (20d039c): release-8, signed off by rg-rec-8 and top-rec-8
  ("Release 1.1 build (release-8)").
- `v1.0` (ae89285): release-6, signed off by rg-rec-6 and top-rec-6
  ("Release 1.0 (release-6)").

The tagged releases were signed off before the clock-path check existed;
their clock trees lack the changes of 0ab651d and d12abf2. v1.1 and v1.0
were not measured against the limit. Release-13 is not tagged.

## Targets and results

Runs: release-13 (runs/release_rebuild.rst, "Release-13: clock-path
slew" and "Release-13: the top's third ECO round"), built at 0ab651d
(partition), d12abf2 (top to its second ECO round) and 4b06218 (the top's
third round), recorded at c825178. The partition's recorded run is on its
second ECO round (**rg-rec-15**: build/signoff/xbar_rowgroup) and the top's
on its third (**top-rec-15**: build/signoff/xbar_top). The own checks name
their runs.
Rows marked place, top-place or credit-loop come from earlier runs
(runs/runs.csv) and were not run again.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Output occupancy, peak workload (64-byte packets, independent uniform destinations, 100,000-cycle window) | at least 95% | 96.82% in the bench's own run (both recorded runs, on RTL and on every netlist in four draws); on the routed top (third ECO round) with the routed partition netlists, seeds 1 to 3 in four draws each, lowest 95.50% (out2, seed 1); on RTL over seeds 1 to 16 of 150,000 cycles, 95.79% to 98.11% (runs/workload.rst) | bench `workload`; rg-rec-15, top-rec-15; exit-15 | met |
| Latency, header in to header out, no contention | at most 14 cycles | 10 to 11, depending on the cycle in which the header arrives (10 in each of the bench's 832 packets), on RTL, on both levels' netlists and on the routed top with the routed partitions | bench `latency`; gatesim in rg-rec-15 and top-rec-15; exit-15 | met |
| Credit loop, top queue read to partition counter | at most 4 cycles | 3 | `make credit-loop` | met |
| Occupancy with mixed packet sizes (half the packets of 64 bytes, a quarter of 65 to 1,518 and a quarter of 1,519 to 9,216 bytes, uniform within each range, the rest as in the peak workload, over 20,000 cycles) | reported | 63.0% on average, 43.2% at the lowest output | bench `mixed`, top-rec-15 | head-of-line limit, see the plan |
| Memory BIST through the TAP, all 64 macros | passes | passes, fault detected, 2,720 cycles at most, on the routed netlist of each level and on both together | bench `mbist`; gatesim in rg-rec-15 and top-rec-15; exit-15 | met |
| Gate-level bench | passes | partition 24 of 24, top 24 of 24 (synthesized and routed netlists, four draws of power-up values; at the top the partitions run as RTL) | rg-rec-15, top-rec-15 | met |
| Bench coverage | 90% of lines and branches | 100% of lines and branches at both levels (top 745 lines and 385 branches, partition 339 and 166) | rg-rec-15, top-rec-15 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 30 of 30, 19 of 20; partition 28 of 30, 19 of 20 (survivors argued under Open items) | top-rec-15, rg-rec-15 | met |
| Partition cells | about 21,000 (ceiling 42,000) | 20,962 at synthesis, 24,691 routed | rg-rec-15, cell-mix-14 | met |
| Top cells | about 37,000 at synthesis by the plan (ceiling 34,000) | 40,772 at synthesis, 50,379 routed (3,636 hold buffers) | top-rec-15, cell-mix-14 | over the ceiling (Pending) |
| Setup at SS, partition | slack at least 0 | +60.6 ps, extracted, 5% OCV, every mode (a descriptor FIFO's clock-gate enable) | rg-rec-15 | met |
| Hold at SS and FF, partition | slack at least 0 | +4.9 ps at FF, +29.9 ps at SS | rg-rec-15 | met |
| Setup at SS, top | slack at least 0 | +30.3 ps, extracted, 5% OCV, every mode (`out3_ready` into an egress skid register) | top-rec-15 | met |
| Hold at SS and FF, top | slack at least 0 | +3.0 ps at FF (`write_data_q[50]` of row 0, link 0, queue 1 into its register file's `wdata_in[50]`), +18.2 ps at SS | top-rec-15 | met |
| Flat timing across both levels, every mode, SS and FF | slack at least 0 | setup +30.3 ps at SS (func, capture, mbist), shift +612.6 ps; hold +3.0 ps at FF, +18.2 ps at SS; every driver annotated | `make flat-timing` on rg-rec-15 and top-rec-15 (flat-14) | met |
| Slew and clock limits, partition | Liberty's and the SDC's | every pin within the 200 ps data limit, worst `_23260_/B` 199.2 ps at SS; register clock pins 35.8 ps at TT against 60; port skew 28.2 ps against 50 | rg-rec-15 | met |
| Clock-path slew, partition | the SDC's 90 ps on every clock pin, every mode, SS, TT and FF | none over; worst 78.6 ps at SS (a tree buffer's input behind a descriptor FIFO's gate), 63.3 ps at TT, 61.1 ps at FF | `make clock-slew` on rg-rec-15 (clock-slew-14) | met |
| Slew and clock limits, top | Liberty's and the SDC's | every pin within the 200 ps data limit, worst `_59465_/B` 189.4 ps at SS; register clock pins 36.4 ps at TT against 60; port skew 37.4 ps against 50 | top-rec-15 | met |
| Clock-path slew, top | the SDC's 90 ps on every clock pin, every mode, SS, TT and FF | none over; worst 75.4 ps at SS (a register-file gate's clock input), 71.4 ps at TT (a trunk pin buffer's input), 72.7 ps at FF | `make clock-slew` on top-rec-15 (clock-slew-top-14) | met |
| Routing, DRC, LVS, grid | no fault | router 0 violations at both levels, after the ECO rounds as well; DRC, LVS, routing, grid and placement pass at both levels (the top's DRC ran on 178 of its 888 windows, the partition's on 36 of 120, as the command samples them) | rg-rec-15, top-rec-15 | met |
| Partition abstract at the top | the LEF the top was built with | the same: the abstract's obstructions cover the outline, so placed and routed partitions give one view | top-rec-15 (`macros`) | met |
| Hold buffers (R12) | reported | partition 1,058 (11 at register-file inputs); top 3,636 (528 at register-file inputs, on 379 of their 4,608) | cell-mix-14 | reported |
| Partition start utilization | 52% | 52.7% | place-5 | met |
| Channels between partitions | at most 10 um | 6.276 um | top-place-3 | met |
| Outline | partition at most 10,225 um2, top at most 87,150 um2 | 10,220 um2; 87,145 um2 | rg-rec-15, top-rec-15 (`goals`) | met |
| SLVT share of cells | at most 32% | partition 17.4%, top 12.5% | cell-mix-14 | met |
| Routing layers | partition M1 to M6, top M1 to M7 | as limited; supply on M8 and M9 | `routing` in rg-rec-15 and top-rec-15 | met |
| Scan chains | in partition, at most 500 flops | 12 of 330 to 331 flops per partition; 14 of 461 to 462 at the top | release-13's netlists (scan-14) | met |
| Scan shift through every chain | passes | partition 3,962 flops in 12 chains; top with four partition copies, 22,303 flops in 62 chains | `make scan-shift-rowgroup` and `make scan-shift-top` on release-13 (scan-14) | met |
| Static IR drop at 1.25 x peak, both levels, at the bumps | at most 3% per rail | VDD 2.03%, VSS 1.74% (the levels' worst drops added). At 1.0 x peak the partition drops 0.68% and 0.42% of its 1.4% share, and the top 0.94% and 0.98% of its 1.0%. These are estimates, since each register file counts 2.5 mW | `make ir-report` on rg-rec-15 and top-rec-15 (ir-report-14); `ir` in both | met |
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
| `make signoff` | both levels to GDS with their ECO rounds, the partition's and then the top's recorded sign-off run, then the scan shift, flat timing, clock-path slew, IR and cell-mix checks |
| `make rowgroup-final`, `make rowgroup-views` | the partition to GDS, and its hand-off views (LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF, SDC, mean clock arrival per corner) |
| `make handoff` | the hand-off set in `build/handoff` from the final databases and the recorded sign-off runs: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF per corner and SDC per mode of both levels, each read back once, with the bump map, the grid description and the IR and timing reports |
| `make rowgroup-eco`, `make rowgroup-trim`, `make top-eco`, `make top-trim`, `make top-guard` | the ECO rounds on the routed databases: the partition's first round (`eco` variant) and its targeted second round (`trim`), and the top's three targeted rounds (`eco`, `trim`, and `guard`, which also repairs pins within 10 ps of the slew limit, and starts again with a net unrouted where its router stops on a pin without access point); sign-off, the views and the own checks read the last one |
| `make final-top`, `make grt-top`, `make top-from-floorplan`, `make top-from-cts`, `make top-from-route` | the top to GDS or through global routing, or from its saved floorplan, clock tree or routed database |
| `make rowgroup-route-trial`, `make top-route-trial` | global routing of a placed level, to judge a floorplan change |
| `make scan-shift-rowgroup`, `make scan-shift-top`, `make flat-timing`, `make clock-slew`, `make cell-mix`, `make ir-report`, `make cells-by-unit` | own checks on the final netlists (scan shift, flat timing, every clock pin against the SDC's clock-path limit in every mode at SS, TT and FF, threshold-voltage mix and hold buffers, IR over both levels at 1.25 x peak) and the top's cells by unit |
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

No check of release-13's recorded runs fails, and `signoff/pending` is
empty. These items are unmet, only reported, or judged by an own check
where the command cannot:

| Item | Figure | Reason |
|---|---|---|
| Top cells (specification's ceiling) | 40,772 at synthesis and 50,379 routed (release-13, cell-mix-14), against a ceiling of 34,000 | The first synthesis gave 37,149 cells, and the three-word egress skid buffers and the masked credit ports added more; the plan's table by unit says where they stand (doc/plan.rst, "Cells of the top"). The count has not been brought under the ceiling |
| Insertion delay (review R12, clock tree class) | the partition views' mean register arrival at SS 231.5 ps; the top's port registers' mean arrival at SS 488.3 ps (clocks check, top-rec-15) | the top's registers are delayed to match the partitions' own trees and the trunk to their pins; reduced by the trees' drivers (SLVT at both levels) and where the trunk is hung; a trunk of 2 stages was slower (top-cts-t1); an upper-metal or wider-rule trunk was not tried |
| Clock-path slew as judged by the sign-off command (`xbar_rowgroup:electrical:slew/MODE/CORNER`, `xbar_top:electrical:slew/MODE/CORNER`) | the SDC's 90 ps `-clock_path` limit: 0 of 6,537 partition and 0 of 9,880 top clock pins over, worst 78.6 and 75.4 ps at SS, by the own check (clock-slew-14, clock-slew-top-14) | tool: signoff 1.6d holds a propagated clock's pins to the design-wide 200 ps only, so its slew items pass clock pins over 90 ps (electrical-base-13 listed none where the own check found 13); `make clock-slew` stands in (Open items) |

## Open items

Open or thin items of release-13:

- tool: the sign-off command does not judge the SDC's clock-path limit
  (`set_max_transition 90 -clock_path`). Its electrical check holds every pin
  to Liberty's and the SDC's design-wide limits, and OpenSTA holds the pins of
  a propagated clock only to the design-wide 200 ps, since it applies a
  clock-path limit to ideal clocks. So its electrical items
  (`xbar_rowgroup:electrical:slew/MODE/CORNER` and
  `xbar_top:electrical:slew/MODE/CORNER`) pass clock pins over 90 ps. The
  own check `make clock-slew` reads every clock pin of each level on
  sign-off's netlist and extraction in the four modes at SS, TT and FF, and
  stands in for them: none over at either level on release-13 (clock-slew-14,
  clock-slew-top-14). This is a limit of the command, not of the design, so it
  has no row in signoff/pending. Tried again with signoff 1.6d on
  release-13's routed top before its ECO rounds (the base variant), where
  `make clock-slew` had read 13 clock pins over 90 ps at SS, worst
  `clkbuf_leaf_147_clk/A` at 97.4 ps (clock-slew-top-base-13): `signoff run
  --only parasitics,electrical` listed data pins over 200 ps in its slew
  items and no clock pin (electrical-base-13).
- Release 1.2's layout misses the SDC's clock-path limit at both levels, in
  every mode and at every corner. `make clock-slew` on release-12's layout,
  rebuilt from a clean checkout of 027bc21 (whose flow, RTL and constraints
  are `v1.2`'s), read (clock-slew-12, clock-slew-top-12):
  - `xbar_rowgroup:electrical:slew/MODE/CORNER`: in func at SS 21 pins over
    90 ps, worst `g_group[2].g_input[1].u_sram.u_write_gate.u_icg/GCLK`
    143.4 ps; at TT 3 pins and at FF 2, worst a read gate's CLK at 117.2 and
    116.8 ps. Shift reads as func at SS.
  - `xbar_top:electrical:slew/MODE/CORNER`: in func at SS 105 pins over,
    worst `partition_clock_root/A` 168.2 ps; at TT 38 pins and at FF 39,
    worst `clkbuf_leaf_202_clk/A` at 131.8 and 134.8 ps. Shift reads as func
    at SS.

  The sign-off command passed these items, as the row above explains, so
  `v1.2`'s SIGNOFF PASS does not cover the clock-path limit.

- Thin margins. Hold is +4.9 ps at FF in the partition (rg-rec-15) and
  +3.0 ps at FF at the top (top-rec-15, and in flat timing, flat-14); the
  partition's worst slew is 199.2 ps against 200 ps (`_23260_/B`), the top's
  189.4 ps (`_59465_/B`, top-rec-15).
- Hold buffers at the top rose from 1,067 (release-8) to 3,636 (release-13),
  528 of them at register-file inputs. The top's tree stage alone added
  3,100. Its log gives register-file clock leads from +55.1 down to
  -111.2 ps, so many of the buffers sit at register-file inputs. The cause was
  not traced.
- The top's tree-stage slew repair (33 buffers in release-13) and the ECO's
  clock splits add stages to some branches of the tree; their effect on skew
  and hold was not measured apart from the rest.
- The top's first two ECO rounds route every signal net again from the
  global route's guides (`ECO_REROUTE_ALL`). A full reroute moves every
  wire, so such a round's fixes are judged only by the next extraction:
  release-11's second round left two pins over the slew limit that its
  input had under it. The third round routes only what it touches, so its
  router can stop on a pin without access point (DRT-1231) of a net that it
  did not touch; it then starts again with that net unrouted in its input
  (`flow/lib/eco_access_retry.sh`, `flow/lib/eco_unroute.tcl`, at most four
  starts). In release-13 it took two starts (top-guard-14). The cause of the
  router's stop was not found: routing the nets of every cell within 1 um
  of the round's changed cells again as well did not prevent it, and the
  stopped pin's net was not among them (top-guard-14-probe). That probe's
  change is kept as `runs/probes/neighbour_nets.patch`, outside the build
  and CI; the layout does not use it, and it applies at 2b13ee6. The restart does not time the round again
  either, nor its route buffers.
- Top setup is bound by the ready inputs (`out*_ready`, 450 ps outside):
  +30.3 ps at SS in top-rec-15.
- The top's own hand-off views (`make handoff`) keep the setup and hold
  arcs that `write_timing_model` writes, without the top's derates; the
  partition's views carry the partition's (doc/integration.rst).
- The top's ECO repairs hold on the partition's views with a flow-only derate
  of 0.9025 on their early arcs, because a view's clock-to-output arc is the
  latest arrival at its corner (doc/constraints.rst). Sign-off times the
  views with the standard 5% derate; only flat timing sees the earliest
  arrival.
- The review of the power plan (design review, P1 and P2) found that the
  top's IR analysis draws each partition's current at one node, and that no
  pad covers the top's region south of 42 um or north of 208 um. The
  project's own estimates of both (ir-regions-1 and ir-spread-1, on
  top-rec-6) left the top under its share, and the spread would have put
  VDD about 0.09 points higher over both levels. Neither was run again on a
  later release, and no flat analysis of both levels was run.
- The link holds for a refilling queue exactly as long as the interface
  allows (15 cycles against a bound of 15). The byte-weighted round robin
  also forgets what a stopped queue is owed, so the first round after the
  release favours the other side. The interface's 40% to 60% share holds
  over a backlogged period, and the bench's hold phases check it.
- BIST select and start cross from `tck` into `clk` through separate
  synchronizers. A single write that sets both is documented as not allowed
  (interface, Memory BIST).
- The bench's runs take about 60 s together at each level (design.json),
  against the command's advice of 40 s, which makes the gate-level and
  mutant checks slower. The output share phases pass on the RTL at 35.6% on
  some outputs. Their check takes the interface's 40% less one long packet
  at the window's edges, about 28.5% for that window, so the margin is
  thinner than in the other share checks, and a longer window was not
  tried.
- The top's draw catches 30 of 30 and 19 of 20 (top-rec-15; CI runs the
  same check on every landing). Its survivor, 91, changes nothing that a
  port can show: it updates an output's deficit flags in every cycle but the
  settle cycle. The flags are read only at a header read and at a packet's
  end, the earliest end comes 8 cycles after its header read, and by then
  the mutant's flags hold the settled values too.
- The partition's draw catches 28 of 30 and 19 of 20 (rg-rec-15). Its three
  survivors change nothing that legal traffic brings to a port:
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
  - 92 keeps link 0's read-stage valid bits through a core reset. A core
    reset lasts at least three cycles and nothing issues after its first,
    so both bits are clear when it ends, while the link's own valid keeps
    its reset.
- The four-state check (`make xcheck`) runs Icarus on a copy of one partition
  file with seven variable selects rewritten, because Icarus cannot read them.
- The scan shift simulation checks each chain's length and the total, not the
  order of flops in a chain, and runs without delays.
- The protocol model assumes that a link scheduler takes a close event in the
  cycle it is sent. The RTL takes it one cycle later and relies on the stored
  word count lagging by a cycle. The bench's early-last cases pass, and no
  model of the RTL's own timing exists.
- The hand-off set of release-13 is handoff-13, built by `make handoff`
  from the databases of rg-rec-15 and top-rec-15, with every view read
  back; it is not committed and rebuilds from this commit's flow. The
  integration notes (doc/integration.rst) still describe release 1.2 and its
  set, handoff-12, which rebuilds from the tag `v1.2` (v1.1's, handoff-8,
  from `v1.1`; v1.0's, handoff-6, from `v1.0`). Release-13's clock
  structure differs from theirs (a feed buffer ahead of the partitions'
  trunk, and the tree-stage slew repair), and its mean register arrivals at
  SS are 472.0 ps at the top and 231.5 ps in the partition (handoff-13).
- Release-13 was built in several calls (runs/release_rebuild.rst), not by
  one `make signoff`, at 3 to 14 threads.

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
