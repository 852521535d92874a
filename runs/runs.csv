run,commit,stage,wns_ps,tns_ps,hold_ps,hold_buffers,overflow,drc,area_um2
place-2,4206918,3_place (detailed placement),64.9,0.0,-10.0,0,0.099,n/a,6110
place-3,4206918,3_place (detailed placement),83.4,0.0,-11.0,0,0.099,n/a,6102
place-4,ddf7aa6,3_place (detailed placement),84.6,0.0,-11.0,0,0.099,n/a,5456
cts-1,4206918,4_cts (tree and timing repair),61.4,0.0,10.0,3646,0.099,n/a,n/a
cts-2,4206918,4_cts (tree and timing repair),79.4,0.0,10.0,3377,0.099,n/a,6636
cts-3,4206918,4_cts (tree and timing repair),71.2,0.0,10.0,3127,0.099,n/a,6619
top-place-1,e92f353,3_place (detailed placement),-73.5,-305.0,-17.2,0,n/a,n/a,5090
top-place-2,fd20e44,3_place (detailed placement),24.4,0.0,-17.1,0,n/a,n/a,5225
place-5,e6c1c85,3_place (detailed placement),75.5,0.0,11.5,0,0.0997,n/a,5404
top-place-3,e00f184,3_place (detailed placement),51.0,0.0,-17.2,0,n/a,n/a,5175
cts-4,6782c6c (rows in the strips not yet cut),4_cts (tree and timing repair),52.3,0.0,10.0,943,n/a,n/a,n/a
route-1,6782c6c (rows in the strips not yet cut),5_1_grt (stopped; 45 gcells after 20 iterations),n/a,n/a,n/a,943,45,n/a,n/a
cts-5,6782c6c,4_cts (tree and timing repair),100.4,0.0,10.0,873,n/a,n/a,n/a
route-2,6782c6c,5_1_grt (stopped; 695 gcells at iteration 25),n/a,n/a,n/a,873,695,n/a,n/a
route-3,1acb71d,5_1_grt (stopped; 805 gcells at iteration 25),n/a,n/a,n/a,873,805,n/a,n/a
route-4,85e451c,5_2_route (26 passes; 2 h 56 min),7.0,0.0,n/a,1216,0,0,n/a
top-place-4,85e451c,3_place (detailed placement),n/a,n/a,n/a,0,n/a,n/a,n/a
top-cts-1,02a38ef,4_cts (tree and timing repair; stopped),-184.1,n/a,9.7,6949,n/a,n/a,n/a
top-cts-2,b7a5f99,4_cts (tree and timing repair; stitch order kept),-169.4,n/a,8.9,7574,n/a,n/a,n/a
top-cts-3,03febd0,4_cts (diagnosis in a scratch session; no repair),n/a,n/a,n/a,0,n/a,n/a,n/a
top-cts-4,03febd0,4_cts (trunk without delay chain; stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-cts-5,46d95b6,4_cts (partition trunk; tree and timing repair),-109.6,n/a,8.8,3760,n/a,n/a,n/a
top-route-1,46d95b6,6_final (28 passes; 2 h 13 min; sign-off top-whole-1),-9.5,-39.6,2.0,4118,0,0,n/a
eco-1,a1d38a0,6_final of the eco variant (8 passes; 3 h 40 min on 4 threads; sign-off rowgroup-whole-3),-11.3,-11.3,-8.4,n/a,n/a,0,n/a
eco-2,b37dbb5,6_final of the eco variant (7 passes; 2 h 18 min on 6 threads; sign-off rowgroup-whole-5 and the recorded build/signoff/xbar_rowgroup),8.5,0.0,1.9,1217,n/a,0,3491
top-route-2,8e90ac9,6_final (25 passes; 2 h 6 min on 8 threads; sign-off build/signoff/xbar_top),-4.2,-19.8,-1.1,2482,0,0,n/a
trim-1,1456401,6_final of the trim variant with the flavour step of 9f10eaa (5 passes; 2 h 20 min on 6 threads; sign-off build/signoff/xbar_rowgroup),14.7,0.0,1.3,1217,n/a,0,3497
top-eco-1,1456401,6_final of the eco variant (3 passes; 1 h 18 min on 8 threads; partial sign-off build/signoff/top-eco-1-timing),7.9,0.0,3.5,2940,n/a,0,n/a
top-eco-2,0b7042d,6_final of the eco variant with the flavour step of 9f10eaa (17 passes; 1 h 13 min on 8 threads; sign-off build/signoff/xbar_top),6.3,0.0,3.5,2940,n/a,0,6424
top-trim-1,17b96d7,6_final of the trim variant (6 passes; 1 h 29 min on 8 threads; recorded sign-off run at 17b96d7 cut off before its end; figures n/a),n/a,n/a,n/a,3049,n/a,0,n/a
release-3,7120764,partition: 6_final of base (27 passes; 2 h 2 min on 12 threads) and of the eco variant (7 passes; 1 h 25 min on 12 threads); trim variant (5 passes; 1 h 26 min on 12 threads); recorded run at ad90d4f SIGNOFF PASS,14.7,0.0,1.3,1217,0,0,3497
release-3-top-1,ad90d4f,top: 5_1_grt stopped by GRT-0232 in the repair after global routing (net12307 across u_rowgroup2); 12 threads,n/a,n/a,n/a,2685,0,n/a,n/a
release-3-top-2,b9e7b66,top from synthesis: 5_1_grt stopped by RSZ-3006 (a held cell as load of rowgroup_rst_n_q); 12 threads,n/a,n/a,n/a,2685,0,n/a,n/a
release-3-top-3,a725d91,top: 5_1_grt stopped by GRT-0232 after the setup repair removed a buffer on rowgroup_rst_n_q; 12 threads,n/a,n/a,n/a,2685,0,n/a,n/a
release-3-top-4,db37dff,top: 5_2_route complete (15637 to 0 violations; 1 h 17 min on 12 threads); cut off in 6_report by the machine's replacement; build folder lost,n/a,n/a,n/a,2685,0,0,n/a
release-4,39e3bc6,partition without the clock rule: 6_final of base (28 passes; 7 min 48 s on 12 threads) and of the eco variant (5 passes; 1 min 52 s); trim variant (4 passes; 1 min 43 s); recorded run rg-rec-4 SIGNOFF PASS,19.1,0.0,0.4,1182,0,0,3494
release-4-top-1,3073cf9,top: 6_final of base (routed in 20 passes; 15 min 30 s on 12 threads); GDS merge stopped without the partition's GDS view,n/a,n/a,n/a,3250,0,0,n/a
release-4-top-2,36ce305,top: first ECO round stopped on a route-path net name with DEF escapes,n/a,n/a,n/a,3250,0,n/a,n/a
release-4-top-3,6df0b3c,top: first ECO round's incremental router stopped with DRT-1231 on an untouched pin,n/a,n/a,n/a,3250,0,n/a,n/a
top-trim-2,39e3bc6,top: 6_final of the trim variant; both ECO rounds route every net again (19 passes each; about 15 min on 12 threads); recorded run top-rec-4 at 6185111 SIGNOFF OPEN (setup and slew pending),-120.5,-317.0,3.0,3396,0,0,6405
flat-5,6185111,flat timing on rg-rec-4 and top-rec-4 (FAIL: setup at SS into u_rowgroup0),-144.0,-245.0,1.3,n/a,n/a,n/a,n/a
release-5-top-grt,b3bcc22,top: 5_1_grt with the channel chains; flow's estimate at SS in the functional mode (120 nets routed round a partition; 165 pins over the slew limit),-27.0,n/a,n/a,2793,0,n/a,n/a
top-trim-5,b3bcc22,top: 6_final of the trim variant on release-5 (base routed in 21 min 16 s; the ECO rounds' detailed routing 16 min 30 s and 16 min 33 s on 12 threads); make signoff's top run failed only on its pending rows; recorded run top-rec-5 at 9978703 SIGNOFF PASS,28.2,0.0,2.3,2809,0,0,6332
flat-6,b3bcc22,flat timing on release-5's databases (PASS),25.0,0.0,0.4,n/a,n/a,n/a,n/a
rg-rec-5,9978703,partition: recorded run on release-4's trim variant (SIGNOFF PASS; repeated after the pending rows were dropped),19.1,0.0,0.4,1182,0,0,3494
rg-rec-6,da57154,partition: release 1.0's clean make signoff (release-6) on its trim variant; recorded run SIGNOFF PASS,19.1,0.0,0.4,1182,0,0,3494
top-trim-6,da57154,top: 6_final of the trim variant in release 1.0's clean make signoff (base routed in 17 min 27 s; the ECO rounds' detailed routing 15 min 47 s and 15 min 7 s on 12 threads); recorded run top-rec-6 SIGNOFF PASS,28.2,0.0,2.3,2809,0,0,6332
flat-7,da57154,flat timing on release-6's databases (PASS),25.0,0.0,0.4,n/a,n/a,n/a,n/a
post-1.0-grt,09115fe,top: 5_1_grt with the BIST select fix on release-6's partition (scratch build; not routed); 3871 hold buffers after the clock tree (release-6: 2793) and 117 nets routed round a partition; flow-mode slack after the tree -120.7 ps on the phantom scan_en paths (release-6: -108.4),n/a,n/a,8.6,3871,0,n/a,n/a
top-cts-t1,fc9ffa7,top: 4_cts trial from post-1.0-grt's placement with a 2-stage partition trunk (scratch change; trunk 224.3 ps against 213.4); not kept,-131.1,n/a,n/a,3636,n/a,n/a,n/a
top-cts-t2,fc9ffa7,top: 4_cts trial from post-1.0-grt's placement with the trunk hung after the macro gates and far sinks and 4 re-measured macro tap rounds (scratch change); rounds not kept,-96.1,n/a,n/a,2783,n/a,n/a,n/a
top-cts-t3,fc9ffa7,top: 4_cts trial as top-cts-t2 with the trunk target half-way to the link capture registers (scratch change; the target matched 1 register by a name fault and the run equals t2); decides nothing,n/a,n/a,n/a,2783,n/a,n/a,n/a
top-cts-t4,fc9ffa7,top: 4_cts trial from post-1.0-grt's placement with the trunk hung after the macro gates and far sinks only (the change of 9ac6fbc); 7 delay stages,-73.8,n/a,8.6,1923,n/a,n/a,n/a
ir-regions-1,fc9ffa7,IR by region (make ir-regions) on top-rec-6's voltage files: worst drop per rail in the top's outer bands (south VDD 4.98 / VSS 5.36 mV; north 5.53 / 4.97; rest 5.89 / 6.79; share 7.0),n/a,n/a,n/a,n/a,n/a,n/a,n/a
ir-spread-1,02455d1,IR spread (make ir-spread) on top-rec-6: the partitions' current spread over their M8 pins; top VDD 5.89 to 6.39 mV and VSS 6.79 to 6.82 mV against 7.0 (estimate; own power figures),n/a,n/a,n/a,n/a,n/a,n/a,n/a
rg-cts-t1,9ac6fbc,partition: 4_cts trial; register gates as ICGx2 (LVT) with their nets named to set_cts_config -skip_nets (did not take); mean register arrival 276.9 ps at SS (baseline 303.2),87.8,n/a,10.0,701,n/a,n/a,n/a
rg-cts-t2,9ac6fbc,partition: 4_cts trial; register gates as ICGx2 (LVT) driving their flops without a subtree; mean 259.6 ps at SS; gate slew 96.9 ps,85.0,n/a,10.1,728,n/a,n/a,n/a
rg-cts-t3,9ac6fbc,partition: 4_cts trial; as rg-cts-t2 with SLVT tree buffers; mean 214.2 ps at SS and 128.6 at FF,78.0,n/a,10.1,677,n/a,n/a,n/a
rg-cts-t4,9ac6fbc,partition: 4_cts trial; register gates as ICGx3 (LVT) driving their flops without a subtree; mean 257.5 ps at SS; gate slew 67.5 ps,69.5,n/a,10.2,741,n/a,n/a,n/a
rg-cts-t5,9ac6fbc,partition: 4_cts trial; SLVT tree buffers only (the change of e5843ee); mean register arrival 263.7 ps at SS (baseline 303.2) and 160.3 at FF,82.6,n/a,10.0,770,n/a,n/a,n/a
release-7-rg-2,fa6d22a,partition: second start of release 1.1's build with ICGx3 register gates without subtrees and SLVT tree buffers; mean 212.1 ps at SS at the tree; first ECO round cloned 22 gates for clock slew; its extraction read hold -15.4 ps at FF on 4 scan links; stopped,13.3,0.0,-15.4,695,0,n/a,n/a
rg-rec-7a,5e554bb,partition: recorded run on release-7's second ECO round (hold margin 3 ps; both rounds route every net again); SIGNOFF FAIL on hold alone (1 of 8643 endpoints at FF),22.5,0.0,-0.3,n/a,0,0,3474
rg-rec-7,b33e557,partition: recorded run on release-7's second ECO round (SLVT clock tree; both rounds route every net again; hold margin 8 ps in the second); SIGNOFF PASS; views' mean register arrival 257.1 ps at SS (release-6: 296.6),25.6,0.0,4.9,1040,0,0,3476
top-trim-7,b33e557,top: 6_final of the trim variant in release-7 on rg-rec-7's views (5 delay stages ahead of the top's tree; 1203 hold buffers after the tree; base routed in 17 min 7 s on 12 threads; both ECO rounds route every net again),23.5,0.0,2.4,1293,0,0,n/a
top-rec-7a,b33e557,top: recorded run on top-trim-7; SIGNOFF FAIL on the VSS drop alone (1.0053% against 1.0%: 7.04 mV at clkbuf_1_1_0_clk); 28 checks passed,23.5,0.0,2.4,1293,0,0,n/a
ir-stacks-1,a7aa969,"top: probe on top-rec-7a's database with clock_supply_stacks.tcl applied (536 clock drivers moved to within 0.6 um of both rails' stacks) and the grid solved by analyze_power_grid with sign-off's cell powers and sources; VDD 5.81 mV (0.83%), VSS 6.00 mV (0.86%) against 7.0; top-rec-7a had 6.24 and 7.04; not a sign-off run",n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-cts-t5,a7aa969,"top: clock tree stage from release-7's placement with SLVT buffers in the tree, trunk and delay stages (command line; scratch clone, 3 threads); trunk 174.5 ps (LVT 211.2), top registers' mean at the tap 518.8 ps at SS (LVT 556.0), 1024 hold buffers after the tree (LVT 1203); flow-mode setup and hold after repair",-88.8,n/a,9.2,1024,n/a,n/a,n/a
rg-rec-8,a7aa969,partition: recorded run on release-8's second ECO round (fresh clone; same inputs as release-7); SIGNOFF PASS; views byte for byte those of release-7,25.6,0.0,4.9,1040,0,0,3476
top-trim-8a,968687c,"top: trim variant of release-8 (SLVT tree, trunk and delay stages; clock drivers by the supply stacks; 1024 hold buffers after the tree; first ECO round 1239 SLVT swaps); second round buffered fabric_ready's 184 um net with three BUFx4 LVT",-27.2,n/a,4.0,n/a,0,0,n/a
top-rec-8a,968687c,top: recorded run on top-trim-8a; SIGNOFF FAIL on output setup alone (fabric_ready to in*_pkt_credit at SS; 33 endpoints); VSS 6.02 mV and VDD 5.90 mV (0.86%) against 7.0,-27.2,-696.3,4.0,n/a,0,0,n/a
top-trim-8,d04ca0e,top: second ECO round again with BUFx6f SLVT route buffers (same 3 nets; 8 buffers),15.7,0.0,3.9,1067,0,0,n/a
top-rec-8,d04ca0e,"top: recorded run on top-trim-8; SIGNOFF PASS, 29 checks; sign-off mean register arrival 508.4 ps at SS; port skew 28.3 ps; IR VDD 0.84% VSS 0.86%",15.7,0.0,3.9,1067,0,0,n/a
flat-8,d04ca0e,"flat timing of release-8 (rg-rec-8 and top-rec-8 databases): FAIL on hold at FF, -3.0 ps (TNS -27.7 ps) from in4_* ports into u_rowgroup2 input registers; setup +15.7 ps at SS; every driver annotated",15.7,0.0,-3.0,n/a,n/a,n/a,n/a
ir-report-8,d04ca0e,"IR over both levels at 1.25 x peak on rg-rec-8 and top-rec-8: VDD 1.69%, VSS 1.72% against 3%",n/a,n/a,n/a,n/a,n/a,n/a,n/a
exit-8,d04ca0e,"exit criteria on top-trim-8 with release-8's partition netlist in each instance: 20 of 20 runs pass; lowest output occupancy 99.33%, latency 10 cycles, memory BIST 2360 to 2720 cycles with faults found",n/a,n/a,n/a,n/a,n/a,n/a,n/a
handoff-8,d04ca0e,"hand-off set of release-8 (make handoff): every view read back; top 47495 instances setup 15.7 ps at slow, hold 3.3 ps at fast; partition hold 2.0 ps at fast in the read-back session",15.7,n/a,3.3,n/a,n/a,n/a,n/a
rg-rel-8,d04ca0e,"partition: signoff run --release on rg-rec-8's database; SIGNOFF PASS, 29 checks",25.6,0.0,4.9,1040,0,0,3476
top-rel-8,d04ca0e,"top: signoff run --release on top-rec-8's database; SIGNOFF PASS, 30 checks",15.7,0.0,3.9,1067,0,0,n/a
view-derate-1,f286b16,"probe on release-8 databases: top read with the FF view whose check arcs carry the partition derates; hold -3.05 ps TNS -25.4 ps (flat-8 -3.0/-27.7); not a sign-off run",15.7,n/a,-3.1,n/a,n/a,n/a,n/a
top-rec-9,27a123b,"top: recorded run on release-9's second ECO round (views with derated check arcs); SIGNOFF FAIL: crossings, equiv, gatesim, rtl (4 register-file clock gates on the tck tree), power and ir not run (workload fails); slack, drc, lvs, routing pass",2.6,0.0,2.0,2057,0,0,n/a
flat-9,27a123b,"flat timing on top-rec-9 and rg-rec-8 (make flat-timing): PASS, hold +1.5 ps at FF (top-rec-9 +2.0), setup +2.6 ps at SS; the judged top has 4 gates on the tck tree",2.6,0.0,1.5,n/a,n/a,n/a,n/a
cts-taps-1,2e150c6,"probe: the top's tree stage alone (do-4_1_cts) on release-9's placement with 330ca86; all 64 register-file clock gates on clk taps (release-9: 60 clk, 4 tck); 1873 hold buffers; not a sign-off run",n/a,n/a,n/a,1873,n/a,n/a,n/a
rg-rec-11,c7661a1,"partition: recorded run on release-11's second ECO round (RTL fixes at both levels, new workload); SIGNOFF PASS, 28 checks; IR 0.65%; mutants 28/30 19/20",54.9,0.0,5.0,n/a,0,0,3477
top-rec-11,c7661a1,"top: recorded run on release-11's second ECO round, read before it finished: electrical fails (2 slew pins, 204.3 and 200.6 ps at SS), gatesim fails (mbist runs, bench's stand-alone partition not reset); slack, bench, coverage, equiv, crossings, lvs, power pass; 3188 hold buffers after the tree",n/a,n/a,n/a,3188,0,n/a,n/a
rg-rec-12,d4859dc,"partition: recorded run on release-11's second ECO round with the bench of 8e62c5a; SIGNOFF PASS, 28 checks; figures as rg-rec-11",54.9,0.0,5.0,914,0,0,3477
top-guard-12,d4859dc,"top: third ECO round on top-trim-11 (make top-guard; slew limit 190 ps in its own sessions, only touched nets routed again): 26 pins on 13 nets, 10 nets buffered along their routes with 23 buffers, 9 hold buffers; router 0 violations in 11 min",37.4,0.0,1.8,3272,0,0,n/a
top-rec-12,d4859dc,"top: recorded run on top-guard-12 with the bench of 8e62c5a; SIGNOFF PASS, 29 checks; worst slew 189.8 ps; mutants 27/30 17/20",37.4,0.0,1.8,3272,0,0,n/a
scan-12,d4859dc,"scan shift on release-12's final netlists: partition 3962 flops in 12 chains, top 22303 flops in 62 chains; PASS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
flat-12,d4859dc,"flat timing on rg-rec-12 and top-rec-12 databases (make flat-timing): PASS, setup +37.4 ps at SS, hold +1.3 ps at FF, +23.1 ps at SS; every driver annotated",37.4,0.0,1.3,n/a,n/a,n/a,n/a
ir-report-12,d4859dc,"IR over both levels at 1.25 x peak on rg-rec-12 and top-rec-12: VDD 1.89%, VSS 1.63% against 3%",n/a,n/a,n/a,n/a,n/a,n/a,n/a
cell-mix-12,d4859dc,"cell mix of release-12: partition 24527 cells, SLVT 17.4%, 914 hold buffers; top 49982 cells, SLVT 13.8%, 3272 hold buffers (644 at register-file inputs)",n/a,n/a,n/a,3272,n/a,n/a,n/a
exit-12,d4859dc,"exit criteria on top-guard-12 with release-11's partition netlist in each instance, bench of 8e62c5a: 28 of 28 runs pass; lowest output 95.50% (out2, seed 1), latency 10 cycles, memory BIST 2360 to 2720 cycles with faults found",n/a,n/a,n/a,n/a,n/a,n/a,n/a
rg-rec-13,6297981,"partition: recorded run on release-11's second ECO round with the bench of 8fbcdc5; SIGNOFF PASS, 28 checks; IR 0.65%; mutants 28/30 19/20",54.9,0.0,5.0,914,0,0,3477
rg-rel-13,6297981,"partition: signoff run --release on rg-rec-13's database; SIGNOFF PASS, 29 checks",54.9,0.0,5.0,914,0,0,3477
exit-13,6297981,"exit criteria as exit-12 with the bench of 8fbcdc5: 28 of 28 runs pass; lowest output 95.50%, latency 10 cycles",n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-rec-13,6297981,"top: recorded run on top-guard-12 with the bench of 8fbcdc5; SIGNOFF PASS, 29 checks; worst slew 189.8 ps; port skew 27.8 ps; IR VDD 0.86% VSS 0.89%; mutants 30/30 19/20",37.4,0.0,1.8,3272,0,0,n/a
handoff-12,6297981,"hand-off set of release-12 (make handoff) from rg-rec-13 and top-rec-13: every view read back; top 50018 instances setup 37.4 ps at slow, hold 1.7 ps at fast; partition hold 5.0 ps at fast",37.4,n/a,1.7,n/a,n/a,n/a,n/a
top-rel-13,6297981,"top: signoff run --release on top-rec-13's database; SIGNOFF PASS, 30 checks",37.4,0.0,1.8,3272,0,0,n/a
rg-route-13,0ab651d,"partition: release-13 from an empty build folder (ICGx8DC SLVT register-file gates on taps within 40 um, clock nets on M4 to M6); 775 hold buffers after the tree, 280 at global routing; detailed routing 18 min 21 s on 8 threads, 28 passes",n/a,n/a,n/a,1055,0,0,n/a
clock-slew-base-13,0ab651d,"partition: make clock-slew on sign-off's extraction of the routed base variant, before the ECO rounds: 0 of 6537 clock pins over 90 ps; worst 78.7 ps at SS, 63.3 ps at TT, 61.1 ps at FF",n/a,n/a,n/a,n/a,n/a,n/a,n/a
rg-rec-14,0ab651d,"partition: recorded run on release-13's second ECO round (make signoff-rowgroup); SIGNOFF PASS, 28 checks; worst slew 199.2 ps; IR 0.68%; mutants 28/30 19/20",60.6,0.0,4.9,n/a,0,0,3497
rg-rel-14,0ab651d,"partition: signoff run --release on rg-rec-14's database; SIGNOFF PASS, 29 checks",60.6,0.0,4.9,n/a,0,0,3497
clock-slew-13,0ab651d,"partition: make clock-slew-rowgroup on rg-rec-14, four modes at SS, TT and FF: 0 of 6537 clock pins over 90 ps; worst 78.6 ps at SS, 63.3 ps at TT, 61.1 ps at FF; PASS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
clock-slew-top-base-13,d12abf2,"top: make clock-slew on sign-off's extraction of the routed base variant: 13 of 9876 clock pins over 90 ps at SS (worst clkbuf_leaf_147_clk/A 97.4 ps), 9 at TT, 12 at FF",n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-eco-13,d12abf2,"top: first ECO round on release-13's base variant: 1525 SLVT swaps, 16 clock pins over the 80 ps bar on 2 nets split, 92 nets buffered along their routes; router 0 violations in 16 min 17 s on 14 threads",n/a,n/a,n/a,n/a,0,0,n/a
clock-slew-top-eco-13,d12abf2,"top: make clock-slew on sign-off's extraction of the eco variant: 0 of 9880 clock pins over 90 ps; worst 75.3 ps at SS, 71.4 ps at TT, 72.5 ps at FF",n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-route-13,d12abf2,"top: release-13 on rg-rec-14's views (feed buffer at the clock port, tree-stage clock-slew repair with 33 buffers, clock nets on M4 to M7); 9 delay stages, 3100 hold buffers after the tree; no global-route overflow; detailed routing 27 min 25 s on 11 threads, 19 passes",n/a,n/a,n/a,3100,0,0,n/a
top-trim-13,d12abf2,"top: second ECO round on the eco variant: 0 clock pins over the 80 ps bar, 2 scan nets buffered along their routes; router 0 violations",n/a,n/a,n/a,n/a,0,0,n/a
top-guard-13,d12abf2,"top: third ECO round on sign-off's extraction of the trim variant: 11 hold buffers, 22 new or resized cells; stopped in detailed routing (DRT-1231 at g_output[5].u_output_scheduler.deficit_q[7]/SE), not run again",n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-rec-14,80c245b,"top: recorded run on release-13's trim variant (-D variant=trim); SIGNOFF FAIL, 28 checks passed, slack failed: hold -3.7 ps at FF on one register-file write-data input; worst slew 196.9 ps; IR VDD 0.94% VSS 0.98%; mutants 30/30 19/20",29.2,0.0,-3.7,3624,0,0,6489
clock-slew-top-13,80c245b,"top: make clock-slew-top on top-rec-14, four modes at SS, TT and FF: 0 of 9880 clock pins over 90 ps; worst 75.4 ps at SS, 71.4 ps at TT, 72.7 ps at FF; PASS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
flat-13,80c245b,"flat timing on rg-rec-14 and top-rec-14 databases (make flat-timing): FAIL, setup +29.2 ps at SS, hold -3.7 ps at FF (the top's one endpoint), +18.2 ps at SS; every driver annotated",29.2,0.0,-3.7,n/a,n/a,n/a,n/a
scan-13,80c245b,"scan shift on release-13's final netlists: partition 3962 flops in 12 chains, top 22303 flops in 62 chains; PASS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
cell-mix-13,80c245b,"cell mix of release-13: partition 24691 cells, SLVT 17.4%, 1058 hold buffers; top 50356 cells, SLVT 12.5%, 3624 hold buffers (528 at register-file inputs)",n/a,n/a,n/a,3624,n/a,n/a,n/a
ir-report-13,80c245b,"IR over both levels at 1.25 x peak on rg-rec-14 and top-rec-14: VDD 2.03%, VSS 1.74% against 3%",n/a,n/a,n/a,n/a,n/a,n/a,n/a
exit-14,80c245b,"exit criteria on top-trim-13 with release-13's partition netlist in each instance: 28 of 28 runs pass; lowest output 95.50% (out2, seed 1), latency 10 cycles, memory BIST 2360 to 2720 cycles",n/a,n/a,n/a,n/a,n/a,n/a,n/a
clock-slew-12,027bc21,"partition: make clock-slew on release-12's layout rebuilt from a clean checkout of 027bc21 (v1.2's flow, RTL and constraints): FAIL, in func 21 clock pins over 90 ps at SS (worst g_group[2].g_input[1].u_sram.u_write_gate.u_icg/GCLK 143.4 ps), 3 at TT and 2 at FF (worst a read gate's CLK 117.2 and 116.8 ps); shift as func at SS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
clock-slew-top-12,027bc21,"top: make clock-slew on the same rebuild of release-12: FAIL, in func 105 clock pins over 90 ps at SS (worst partition_clock_root/A 168.2 ps), 38 at TT and 39 at FF (worst clkbuf_leaf_202_clk/A 131.8 and 134.8 ps); shift as func at SS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-guard-14-probe,2b13ee6,"top: probe of the third ECO round with uncommitted changes on 2b13ee6 that also routed the nets of every cell within 1 um of the round's changed cells and their abutting chains (329 more nets, 368 in all): stopped with DRT-1231 on the same pin (g_output[5].u_output_scheduler.deficit_q[7]/SE, net net14182, not among them); not committed",n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-guard-14,4b06218,"top: third ECO round on sign-off's extraction of release-13's trim variant (make top-guard THREADS=12): start 1 stopped with DRT-1231 on deficit_q[7]/SE; eco_unroute.tcl removed net14182's wires; start 2 put in 12 hold buffers (-3.7 to +3.0 ps at FF on the extraction), 23 new cells, 41 nets routed again, router 132 then 6 then 0 violations",n/a,n/a,n/a,n/a,0,0,n/a
rg-rec-15,c825178,"partition: recorded run again on release-13's second ECO round (rg-rec-14's database); SIGNOFF PASS, 28 checks; worst slew 199.2 ps; IR 0.68%; mutants 28/30 19/20",60.6,0.0,4.9,n/a,0,0,3497
rg-rel-15,c825178,"partition: signoff run --release on rg-rec-15's database; SIGNOFF PASS, 29 checks",60.6,0.0,4.9,n/a,0,0,3497
top-rec-15,c825178,"top: recorded run on release-13's third ECO round (guard variant of top-guard-14); SIGNOFF PASS, 29 checks; hold +3.0 ps at FF (wdata_in[50] of row 0 link 0 queue 1), +18.2 ps at SS; worst slew 189.4 ps; port skew 37.4 ps; IR VDD 0.94% VSS 0.98%; mutants 30/30 19/20",30.3,0.0,3.0,3636,0,0,6491
scan-14,c825178,"scan shift on release-13's final netlists (make own-checks): partition 3962 flops in 12 chains, top with four partition copies 22303 flops in 62 chains; PASS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
flat-14,c825178,"flat timing on rg-rec-15 and top-rec-15 databases (make flat-timing): PASS, setup +30.3 ps at SS, hold +3.0 ps at FF, +18.2 ps at SS, shift +612.6 ps setup; every driver annotated",30.3,0.0,3.0,n/a,n/a,n/a,n/a
clock-slew-14,c825178,"partition: make clock-slew-rowgroup on rg-rec-15, four modes at SS, TT and FF: 0 of 6537 clock pins over 90 ps; worst 78.6 ps at SS, 63.3 ps at TT, 61.1 ps at FF; PASS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
clock-slew-top-14,c825178,"top: make clock-slew-top on top-rec-15, four modes at SS, TT and FF: 0 of 9880 clock pins over 90 ps; worst 75.4 ps at SS, 71.4 ps at TT, 72.7 ps at FF; PASS",n/a,n/a,n/a,n/a,n/a,n/a,n/a
cell-mix-14,c825178,"cell mix of release-13 with the third round: partition 24691 cells, SLVT 17.4%, 1058 hold buffers; top 50379 cells, SLVT 12.5%, 3636 hold buffers (528 at register-file inputs)",n/a,n/a,n/a,3636,n/a,n/a,n/a
ir-report-14,c825178,"IR over both levels at 1.25 x peak on rg-rec-15 and top-rec-15: VDD 2.03%, VSS 1.74% against 3%",n/a,n/a,n/a,n/a,n/a,n/a,n/a
exit-15,c825178,"exit criteria on top-guard-14 with release-13's partition netlist in each instance: 28 of 28 runs pass; lowest output 95.50% (out2, seed 1), latency 10 cycles, memory BIST 2360 to 2720 cycles",n/a,n/a,n/a,n/a,n/a,n/a,n/a
handoff-13,c825178,"hand-off set of release-13 (make handoff) from rg-rec-15 and top-rec-15: every view read back; top 50415 instances setup 30.3 ps at slow, hold 3.0 ps at fast; partition hold 4.9 ps at fast; mean clock arrival at SS top 472.0 ps, partition 231.5 ps",30.3,n/a,3.0,n/a,n/a,n/a,n/a
electrical-base-13,c825178,"top: signoff run --only parasitics,electrical on release-13's routed base variant (signoff 1.6d): slew items fail on data pins (144 over 200 ps at SS, worst scan_out[16] 674.1 ps) and list no clock pin, where make clock-slew read 13 clock pins over 90 ps at SS (clock-slew-top-base-13)",n/a,n/a,n/a,n/a,n/a,n/a,n/a
top-rel-15,c825178,"top: signoff run --release on top-rec-15's database; SIGNOFF PASS, 30 checks",30.3,0.0,3.0,3636,0,0,6491
