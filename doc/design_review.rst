Design review
=============

The plan's review findings are listed below, each as a failing case with the
fix that the design took or the reason for none. A second review of the plan
added cases S1 to S5, and a review of the power plan added cases P1 to P6.
The last two columns name the test or run that covers each row and its state.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 19 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Under full load with 9,216-byte packets a path buffers at most 192
       words and each output serves one input at a time, so occupancy falls
       to about 62%, not 95%.
     - serious
     - The 95% target is measured on the peak workload of minimum-size
       packets. A mixed-size run reports ``mixed_occupancy_pct`` and the plan
       states its cause.
     - ``workload`` (asserts 95%), ``mixed`` (reports the figure)
     - Met on RTL: over seeds 1 to 16, each of 150,000 cycles, a seed's lowest output is 95.79% to 98.11%. Met on the routed top with the routed partition netlist in each instance (exit-13): seeds 1 to 3 over 100,000 cycles, four draws of power-up values each, lowest output 95.50%. The bench's own run gives 96.82% on RTL and on every netlist of both levels (rg-rec-13, top-rec-13). Mixed sizes 63.0% (reported).
   * - R2
     - A link that starts a packet on partial credit stalls half sent and
       blocks its second output (output 1 at 25%).
     - serious
     - A packet starts only when its top queue's credit covers min(W, 128).
     - ``blocking`` (output 1 at least 75%), link scheduler model
     - Met on RTL: output 1 at least 74.25% against a bound of 73.9%.
   * - R3
     - Ingress credit returned at launch, before the top accepts the word.
     - moderate
     - The credit pulse is delayed through as many flops as the link has
       stages.
     - bench credit check (credits returned never exceed words delivered
       plus 132), credit protocol model
     - Met on RTL and in the credit protocol model.
   * - R4
     - The sizing rule could set ``DESC_ENTRIES`` below the 7 entries that
       minimum-size packets need.
     - moderate
     - ``DESC_ENTRIES`` is chosen only among values at which the workload
       run reaches 95%.
     - ``workload`` at the chosen value, trial synthesis record in runs/
     - Met on RTL: 5 entries, lowest output 95.79% over seeds 1 to 16. Every count from 4 to 8 entries stays above 95% on seeds 1 to 8.
   * - R5
     - BIST select not locked out from traffic or reset: stale pointers after
       ``trst_n`` alone, credit granted into macros that BIST owns.
     - serious
     - Select is synchronized into ``clk``. While it is set the core is held
       in reset and ``fabric_ready`` is low. On its fall the core restarts as
       after ``rst_n``.
     - ``mbist`` run: entry and exit in mid-traffic, ``rst_n`` alone and
       ``trst_n`` alone during BIST. ``reset`` run: select cleared by
       ``trst_n`` 0.1 to 3.85 ns after it was set, under traffic
     - Met on RTL.
   * - R6
     - Senders cannot see the fabric's reset, so a re-grant overflows the
       queues and a late sender keeps too few credits.
     - serious
     - Registered ``fabric_ready``. Senders hold their counts at zero while
       it is low, and the grant starts two cycles after it rises.
     - ``reset`` run with a sender model that counts from ``fabric_ready``
     - Met on RTL.
   * - R7
     - An early ``last`` on a long header deadlocks an output.
     - serious
     - The header length is authoritative. Extra words are dropped with their
       credit returned, an early ``last`` is completed with filler words, and
       invalid headers are dropped whole. Each case is counted.
     - ``malformed`` run with traffic before and after
     - Met on RTL.
   * - R8
     - March C- at one or two operations a cycle on 64 macros draws two to
       four times the signed-off macro power.
     - serious
     - Each engine issues one operation every other cycle.
     - ``mbist`` run cycle count (about 2,600)
     - Met on RTL: 2,720 cycles at most.
   * - R9
     - One skid word cannot cover the egress loop: the second read in flight
       is lost when ``out{o}_ready`` falls.
     - moderate
     - A two-word skid buffer, since grown to three, so that ``out{o}_ready``
       reaches only the egress flops (top-whole-1 missed setup from it).
     - ``ready`` run with random ``out{o}_ready`` on every output, with
       configuration packets through the skid buffer
     - Met on RTL, on the netlists of top-eco-2 (gatesim in its recorded run, the partitions as RTL), and on top-trim-1 with the routed partitions (``make exit-criteria``).
   * - R10
     - The partition's IR share cannot be met with M5 to M7 alone.
     - serious
     - The partition owns M8 straps as its supply pins and the top joins
       them from M9. Split 1.4% partition, 1.0% top.
     - sign-off IR runs at both levels, fed at the bump points
     - Met at the bump points with the checkerboard of S4: partition 0.51% and 0.50% against 1.4% (ir_rowgroup_1), top 0.81% and 0.85% against 1% (ir_top_3), both levels 1.68% at most at 1.25 times peak (ir_report_1).
   * - R11
     - Partition area and die outline did not close.
     - serious
     - Partition about 222 x 43.2 um, die about 356 x 237 um.
     - first synthesis and floorplan record, floorplan check in CI
     - Met with a wider partition: 233.7 x 43.74 um at 52.7%, die 367.7 x 237 um (1.55).
   * - R12
     - Macro hold padding (15,000 to 25,000 buffers) was missing from the
       estimates.
     - moderate
     - Macro clocks are tapped about 50 ps ahead of the registers that drive
       them, and the hold buffer count is reported after each run.
     - post-route hold buffer count at both levels
     - Revised. The taps do not lead by 50 ps, because a tap can only be a tree buffer near the gate. They lead by 0.8 to 83 ps in the partition and by -145 to +63 ps at the top (release 1.0); in the trials after it, the partition's leads were 2.9 to 63.9 ps at its tree and the top's -116 to +98 ps (runs/xbar_top_cts.rst). The padding that the row feared did not arise. In release-8 (``make cell-mix`` on both trim variants), 1 hold buffer sits on 1 of the partition's 1,152 register-file inputs and 153 sit on 152 of the top's 4,608. That is 157 in the whole block (four partitions and the top), against 15,000 to 25,000. All hold buffers in release-8: partition 1,040, top 1,067. Release 1.0 had 1,182 and 2,809, and top-route-1 had 4,118 at the top. The insertion delay that drives them fell with SLVT trees at both levels: sign-off's mean register arrival at the top is 508.4 ps at SS (top-rec-8).
   * - R13
     - Ten chains exceed 500 flops at 12 descriptor entries.
     - moderate
     - 12 chains per partition and 12 at the top, then 14 at the top once its three-word egress skid buffers brought it to 6,372 flops (531 a chain in 12).
     - scan chain check in CI, scan shift simulation
     - Met in layout: 12 chains of 326 to 327 per partition and 14 at the top (top-eco-2, top-trim-1); the scan shift simulation's figures for the final netlists stand in the README.
   * - S1
     - A packet of 1,016 bytes or more needs an empty top queue to start, and
       a stream of short packets from the other input refills that queue, so
       the long packet never starts and its input stalls on every output.
     - serious
     - When a queue's turn comes and its packet lacks credit, the top queue
       is reserved for it until it starts. The link's other output is still
       served.
     - ``starvation`` run, link scheduler model
     - Met on RTL: longest 1,500-byte packet 1,811 cycles.
   * - S2
     - A sender released from reset after the grant has ended never gets its
       credit.
     - serious
     - Input ``in{p}_sender_ready``. Credit pulses for port p, the grant
       included, are sent only while it is high. Resetting a sender in
       traffic also requires ``rst_n``.
     - ``reset`` run with a sender released late
     - Met on RTL.
   * - S3
     - After a reset in mid-packet, a sender resumes with payload that the
       fabric decodes as a header.
     - serious
     - The interface requires a sender to abandon a packet interrupted by a
       fall of ``fabric_ready``, and its first word afterwards to be a header.
     - ``reset`` run with a sender that was mid-packet
     - Met on RTL.
   * - S4
     - With the rails alternating by column, each rail has a column every
       100 um, and no offset puts both rails near both ends of the 233.7 um
       partition. At 9.4 um the partition's east end lies 76.3 um from the
       last VSS pad and drops 1.70% (share 1.4%), the top drops 1.19% on VSS
       at ``u_rowgroup1`` (share 1.0%), and both levels 3.61% at 1.25 times
       peak (limit 3%).
     - serious
     - The rails alternate along both axes. Every column carries both rails,
       one from its pad and one down the top's M9 from the next band, so
       each partition is fed with both rails every 50 um and its ends lie at
       most 26.3 um from a pad. The partition is signed off with the pad
       footprints of all five columns for both rails, the same set in every
       band.
     - sign-off IR runs of both levels at the new feed points (ir_rowgroup_1,
       ir_top_3), ``make ir-report`` on them
     - Met at the bump points: partition 0.51% (VDD) and 0.50% (VSS),
       top 0.81% and 0.85%, both levels 1.66% and 1.68% at 1.25 times peak
       (ir_rowgroup_1, ir_top_3, ir_report_1).
   * - S5
     - A header with ``dest`` 9 to 15 is dropped, but it has used credit on
       one of its input's eight queues. Unless the interface names that
       queue, a sender can charge it to one index while the fabric returns
       the credit on another. Every such packet then takes credit from one
       count and adds it to the other, so one queue's sender stalls and the
       other's overruns its queue.
     - moderate
     - The charge index of such a packet is ``dest mod 8``, as the interface
       states. The ingress takes ``dest[2:0]`` as the queue of every header
       other than ``dest`` 8, drops the packet up to ``last`` and returns
       its word and descriptor credit on that index. Only the partition
       sees these packets, so the output schedulers never do.
     - ``malformed`` run: dropped packets with ``dest`` 9 to 15 on queues 1
       to 7 of every input, on an idle queue and behind a stored packet,
       then the check that all credit has returned
     - Met on RTL (rowgroup-whole-4) and on the routed netlists of both
       levels (rowgroup-gatesim-1, top-gatesim-1).
   * - P1
     - The top's IR analysis draws each partition's whole current at one node
       (x = 126.861 um). On the review's sheet model of M8 and M9 that node
       drops 30.0 to 35.6 mV against the top's 7.0 mV, and at the partitions'
       outer feed columns the drop is 2.35 to 3.70 mV where the lumped node
       shows 0.19 to 1.13 mV.
     - serious
     - The top's sign-off model is the tool's own, which treats each
       partition as it treats any hardened block, and we cannot change it.
       Our own analysis solves the top's grid again with each partition's
       current spread over its M8 straps by sink instances, beside the
       lumped model at the same power, and carries the change over to the
       recorded run cell by cell. The under-report at the outer feed columns
       is confirmed, 2 to 3 mV, but the top keeps its share. A flat analysis
       was not run.
     - ir-spread-1 (``make ir-spread`` on top-rec-6's database), top-rec-6
       (the tool's figure)
     - Met at 1.0 times peak with the current spread (estimate): the top
       reads 6.39 mV (VDD) and 6.82 mV (VSS) against 7.0 mV, where top-rec-6
       reads 5.89 and 6.79 mV. The partitions' M8 reads at most 4.54 mV, at
       their east ends.
   * - P2
     - No bumps lie over the top's region south of y = 42 um or north of
       y = 208 um, so in each column the rail without a pad in the outer row
       reaches 92 um (south) and 79 um (north) along M9. On the review's
       mesh of M8 and M9 the region drops 10.35 mV (VDD) and 8.50 mV (VSS)
       against 7.0 mV, and the VDD pad at (309.4, 50) carries 37.6 mA where
       the average is 21 mA.
     - serious
     - None. The bands were read apart from the rest of the top's region in
       the voltage files of the recorded run, and the solver puts them below
       the rest on both rails. Bump rows moved to the channel centres (five
       rows, y = 25.3 + 50k um) were not evaluated.
     - ir-regions-1 (``make ir-regions`` on top-rec-6)
     - Met at 1.0 times peak: south 4.98 mV (VDD) and 5.36 mV (VSS), north
       5.53 mV and 4.97 mV, against 7.0 mV and against 5.89 mV and 6.79 mV
       in the rest of the region.
   * - P3
     - BIST issues one operation every other cycle, 0.5 per cycle per macro.
       With minimum-size packets at a 50 Gb/s line rate an input sends 0.88
       words per cycle, so a macro sees 0.44 operations per cycle (0.33 with
       the Ethernet preamble and gap) and BIST runs at 1.14 to 1.5 times
       peak. March writes also flip all 64 bits, against 32 on average for
       random payload.
     - moderate
     - No change. The peak workload of the requirements is every input at
       full rate, which the fabric and its bench take as one word per cycle
       per input, so each macro sees 0.5 operations per cycle at peak, the
       same as BIST. The bit activity of March writes was not analysed.
     - none
     - No change (0.5 operations per cycle per macro at peak and in BIST).
   * - P4
     - The M8 model gives 11.06 mV at the old east end. With the 3 to 4 mV
       that the plan put in the vias and the lower grid near a pad, it
       predicts 14.1 to 15.1 mV against the 11.9 mV measured
       (rowgroup-whole-4), so the claim that the vias and the lower grid set
       most of the drop has no support.
     - minor
     - The claim is removed from Feltwort-XBAR power grid (section Partition
       grid) and from the record of ir_rowgroup_1 and ir_top_3 until a
       partition run on the new feed set calibrates the model. That run has
       not been made.
     - none
     - Documents mended.
   * - P5
     - The partition's sign-off assumes pads at x = 9.4 um and y = 0 um
       modulo 50 um in die coordinates, and nothing ties the block to a
       chip's bump grid. Shifted half a pitch in x, only seven columns fit,
       no pad lies over the signed-off footprints and the top's mesh drops
       11.6 mV (VDD) and 14.3 mV (VSS).
     - minor
     - Feltwort-XBAR power grid (section Bump map) states that the
       partition's feed set assumes pads at x = 9.4 + 50i um and
       y = 50 + 50j um in die coordinates.
     - none
     - Documented.
   * - P6
     - The north margin is 237 - (178.464 + 43.74) = 14.796 um, not 15.3 um.
       The partition's 43.74 um is 162 rows (160 and a margin row at each
       edge), and its 50.016 um pitch is 1,042 M4 tracks, not M5 tracks,
       since M5 runs vertically.
     - minor
     - Feltwort-XBAR power grid (section Die and regions) gives the north
       margin as 14.796 um, the partition as 162 rows and the pitch in M4
       tracks. The M5 pins on the south edge line up through the shared
       x origin of 10.032 um.
     - none
     - Documents mended.
