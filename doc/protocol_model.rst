Credit protocol model
=====================

Three credit loops keep every queue of Feltwort-XBAR from overflowing: word and
descriptor credit from a partition queue back to its sender, and link credit
from a top queue back to the link scheduler. The link scheduler sits on all
three. It checks, decrements and increments its link credit counters in one
cycle, chooses the next packet while the current one is sent, and delays each
word's ingress credit until the top has registered the word. We checked the
protocol and that pipeline with Murphi (rumur) before trusting the link
scheduler RTL, in two models under ``model/murphi``:

- ``credit_protocol.m`` is the message model. Senders, ingress, descriptor
  FIFOs, the link, the top queues and their readers exchange words and credit
  as atomic steps, in any interleaving. A message that a state does not expect
  is an error.
- ``link_scheduler.m`` is the pipeline model. One rule firing is one clock
  cycle of the link scheduler with its tables, the macro read pipeline, the
  link, the top queue, the link credit loop and the delayed ingress credit.
  It has only the stalls and the bypass that the micro-architecture states.

``make model`` runs both, and ``make model-broken`` runs variants that each
remove one rule and must fail with the error that the rule prevents. Neither
runs in CI.

Sizes
-----

The sizes are the smallest at which requests collide. A top queue holds more
than a short packet, so a short packet can start with credit to spare, and a
long packet needs the whole top queue. A long packet is longer than a
partition queue, so it must cut through. Two queues meet at top queue 0 and a
third shares the link from top queue 1.

========================  ===============  =============  ==============
Quantity                  Design           Message model  Pipeline model
========================  ===============  =============  ==============
partition queue           64 words         3 words        3 words
descriptor FIFO           8 entries        2 entries      2 entries
top queue                 128 words        3 words        3 words
short packet              9 words          2 words        2 words
long packet               up to 1,153      4 words        4 words
inputs of the partition   2                2              2
queues of one link        4                3              3
words in flight on link   4 stages         1              4 stages
========================  ===============  =============  ==============

In both models queue 0 is (input 0, top queue 0), queue 1 is (input 1, top
queue 0) and queue 2 is (input 0, top queue 1).

Properties
----------

The message model checks:

- Word and descriptor credit is conserved for each queue, with a word on the
  link counted as held until the top registers it (design review R3). Link
  credit is conserved for each top queue.
- No partition queue, descriptor FIFO, top queue or sender count overflows.
- Per-queue order holds. Only the youngest packet of a queue is open, it is
  the one its ingress writes, and the link holds the oldest.
- No sender holds credit, and no pulse is counted, while ``fabric_ready`` is
  low.
- No packet is overtaken on its top queue after it has lacked credit at its
  turn (the reservation rule).
- From every state the link can again be idle with no packet waiting, so every
  started packet completes and every waiting packet starts (a rumur liveness
  property). No state is stuck.

The pipeline model checks:

- A link credit counter never goes below zero or above the top queue size.
- A started packet that fits its top queue never waits for link credit, and a
  started packet sends its header in its first cycle, so words leave back to
  back when credit allows (design review R2).
- No ingress credit is counted before the cycle after the top registered its
  word.
- No partition queue, descriptor FIFO or top queue overflows.
- Every word read from a macro belongs to the packet being sent, and no read
  meets a write of the same address at one macro edge.
- No packet is overtaken on its top queue after it has lacked credit.
- Once the senders stop starting packets, something moves (a word sent, read
  or issued) at least every 6 cycles until the fabric is empty. The longest
  gap found is 4 cycles.

Cover properties confirm that the runs reach filler words, dropped extra
words, a long packet holding its top queue while the other top queue is
served, back-to-back packets, a close event in the cycle its packet starts, a
cut-through underrun, a sender released after the grant, and a credit pulse
left in an output register by a reset.

Rules the models fixed
----------------------

Writing and running the models forced these decisions. The RTL must follow
them.

- **Start check at choice time.** A packet is chosen, as next or to start at
  once, only if its top queue's counter covers min(W, 128) plus the words that
  the started packet still has to send to the same top queue. Credit can then
  only grow until the start, so the header and every word of a packet that
  fits are covered. A choice is made only while no packet waits as next, so
  the next packet never needs charging. The check uses the registered counter.
  Filler words count in W and take link credit.
- **Reservation.** When the turn offers a queue whose head packet fails the
  start check, that queue reserves its top queue if no other queue holds it.
  While it is reserved, only the reserving queue may be chosen for that top
  queue, and packets for the other top queue are chosen as usual. The
  reservation clears when its packet is chosen.
- **Close at length.** The ingress closes its open packet at word W or at
  ``last``, whichever comes first. Words after word W are dropped with no
  close event, because the link may already have sent the whole packet.
- **Close bypass.** A close event in the cycle in which the link pops that
  packet's descriptor is applied to the started packet as well as to the FIFO
  entry.
- **Cut-through.** A word may be read by a request in the cycle after its
  write request, so the count of readable words is updated at the end of the
  write request cycle.
- **Ingress credit delay.** The word path from the scheduler's decision to the
  top's receiver register has four flops (read address, macro, link register,
  receiver register). The credit pulse must pass as many, counting the
  ``in{i}_credit`` output register, so it is on the port in the cycle after
  the top registers the word. With a credit return counter that can emit in
  the cycle of an increment, this is three delay flops in front of the
  counter. One flop fewer lets the sender count the credit at the edge at
  which the top registers the word.
- **fabric_ready after the credit outputs.** ``fabric_ready`` must fall no
  earlier than the edge at which the partitions clear their credit output
  registers. With the reset register chain of the micro-architecture (top
  register, partition input register, core reset) that is the third edge after
  the synchronized ``rst_n`` falls, which is within the four cycles the
  interface allows. The same holds for BIST select.
- **Credit after sender_ready falls.** A pulse decided while the registered
  ``in{i}_sender_ready`` was still high reaches the port in the cycle after
  ``in{i}_sender_ready`` falls. The models treat it as lost with the sender's
  reset, which the interface already ties to ``rst_n``.

Counterexamples and directed tests
----------------------------------

Each counterexample below comes from a run of ``make model-broken`` and
becomes a directed test of the top-level testbench.

**Start on partial credit (design review R2).** Without the start rule, a
short packet to top queue 1 starts with one credit left, sends its header and
waits for credit with the link held. Test: inputs 0, 2, 4 and 6 send 9-word packets to
output 0 and input 1 sends only to output 1. Every packet of at most 128 words
on ``lnk0`` of partition 0 must be sent without a gap between header and last
word (the inputs run at full rate, so no word is missing), and output 1 must
move a word in at least 75% of cycles.

**Start check without the current packet.** If the choice compares the
counter with min(W, 128) alone, a short packet is chosen while the current
packet to the same top queue still owes words, starts with too little credit
and stalls after its header. Test: hold ``out0_ready`` low while input 0 sends
9-word packets to output 0 until no more can start. Input 1 then queues two
9-word packets to output 0. Raise ``out0_ready`` for n cycles and lower it
again, once for each n from 9 to 18, draining between steps. In every step,
each packet on ``lnk0`` of partition 0 must be sent without a gap.

**Credit one flop early (design review R3).** With two delay flops instead of
three, the sender counts a word's credit at the edge at which the top
registers the word.
Test: input 0 sends single 9-word packets to output 0 with ``out0_ready`` high
and no other traffic. Each ``in0_credit[0]`` pulse must come exactly one cycle
after the link receiver (0, 0) registers the matching word, never at the same
edge. The same test catches credit returned at launch, which the message
model shows as a break of word credit conservation.

**Close event in the cycle its packet starts.** Without the bypass, the
started packet misses its close, waits for word R + 1, and then reads the
header of the next packet from the same input as payload. Test: with the
fabric idle and all credit held, input 0 sends a header of length 64 followed
by one word with ``in0_last`` high, then at once a normal 9-word packet to the
same output. Repeat with 0, 1, 2 and 3 idle cycles between header and last
word, so that one case puts the link start in the cycle of the close. The
first packet must leave as header, one data word and seven filler words of
zero with ``out0_last`` on the ninth word, error kind 1 must count once, and
the second packet must leave unchanged.

**Overtaking without the reservation.** Both models find a packet that lacked
credit at its turn overtaken by a packet from the other input to the same top
queue whose turn came later. With a long packet, which needs the whole top
queue, this repeats for as long as short packets keep arriving. Test: input 0
sends one 9,216-byte packet to output 0 while input 1 sends 64-byte packets to
output 0 back to back, and ``out0_ready`` toggles every cycle so that top
queue (0, 0) stays busy. After link 0 of partition 0 first finds the long
packet short of credit, no packet from input 1 may start on that link to
output 0 before the long packet, and packets to output 1 must keep leaving.

**Close at last instead of at length.** If the ingress closes a packet only at
``last``, a packet of exactly W words whose ``last`` comes later is sent whole
by the link while the ingress still holds it open, and the close then finds no
packet. Test: input 0 sends a 64-byte packet to output 0 with ``in0_last`` on a
tenth word sent 20 cycles after the ninth, then a normal packet to output 0.
Repeat with the tenth word right after the ninth. The first packet must leave
unchanged, the tenth word's credit must return within 4 cycles, error kind 2
must count once, and the next packet must leave unchanged.

**Credit pulse while fabric_ready is low.** If ``fabric_ready`` falls before
the partitions' credit output registers clear, a pulse decided before the
reset reaches the port while ``fabric_ready`` is low. Test: assert ``rst_n``
at each of the first four cycles of the grant after reset, when every credit
bit pulses in every cycle, and again in traffic with dense credit returns.
``in{p}_credit`` and ``in{p}_pkt_credit`` must be zero in every cycle in which
``fabric_ready`` is low.

Runs
----

Runs use 4 threads. Times are wall-clock for the verifier alone, on a machine
that other jobs share. Generating and compiling adds about 15 s per run.

=================  =============================================  =========  ===========  ======  ========
Run                Configuration                                  States     Rules fired  Time    Result
=================  =============================================  =========  ===========  ======  ========
credit_traffic     message model, malformed packets, no reset     926,279    4,630,543    41 s    no error
credit_reset       message model, one ``rst_n`` in traffic        262,083    4,175,635    24 s    no error
link_pipeline      pipeline model                                 1,109,594  5,636,352    101 s   no error
=================  =============================================  =========  ===========  ======  ========

=====================  =====================================  ===================================================
Broken run             Rule removed                           Error found
=====================  =====================================  ===================================================
link_no_start_rule     start rule (R2)                        a started packet that fits the top queue waits
link_no_charge         charge of the current packet           a started packet that fits the top queue waits
link_short_delay       one ingress credit delay flop          ingress credit counted before the top registered
link_no_bypass         close bypass                           word read out of its packet
link_no_reservation    reservation                            packet overtaken on its top queue
credit_no_reservation  reservation                            packet overtaken on its top queue
credit_at_launch       credit at top registration (R3)        word credit conserved (invariant)
credit_close_at_last   close at length                        an open packet is the one its ingress writes
credit_early_ready     ``fabric_ready`` after the credit      credit pulse while fabric_ready is low
                       outputs
=====================  =====================================  ===================================================

Each broken run stops at its first error within a few seconds, except
link_no_bypass, which needs 0.4 to 0.6 million states and up to 40 s. The
counts vary from run to run because the threads share the search.

What the models leave out
-------------------------

Both models cover one link of one partition. Traffic from other partitions
into the same output appears only as an output that reads slowly. The
configuration unit, the egress skid buffer and BIST are left out. Deficit
round robin is not modelled: while traffic runs, any queue holding a packet
may get the turn in any cycle, which covers every order the deficits can
produce.

The message model leaves out:

- Cycle timing, which is the pipeline model's job. A credit freed while the
  sender counts goes to it at once, because a delay only narrows what the
  sender can do. Credit freed before the grant or while ``in{i}_sender_ready``
  is low is owed. The only credit pulse kept as a message is one left in an
  output register by a reset.
- The fourth queue of the link (input 1 to top queue 1), to stay within five
  minutes.
- Most malformed packets. Input 0 sends a long packet ending one word early, a
  short packet with one extra word and an invalid short packet, and input 1
  sends a short packet ending on its header.
- A reset among malformed packets. The run with ``rst_n`` in traffic has
  well-formed packets only and one reset, asserted only from running traffic,
  and it decides liveness only on the states after the reset.
- A sender reset without ``rst_n``.
- Packet data. Order is checked on the packet structure of each queue, and
  word order in the pipeline model.
- Link credit in flight. A top queue read returns its link credit at once.

The pipeline model leaves out:

- Reset and the grant. It starts with full credit.
- Malformed packets other than a long packet from input 0 ending one word
  early. Header-only packets and dropped words are left out, and dropped words
  return their credit in the ingress and never reach the link.
- Pauses of a sender inside a packet. A run with pauses did not finish in five
  minutes. Underrun still occurs, from the credit shortage of long packets.
- A slow output 1, which takes every word at once, and the packets that a
  queue does not offer (queue 0 sends only long packets, queue 2 only short
  packets).
- The descriptor credit pulse, which reaches the sender at the start edge.
- Packet data. A stored word carries only its header flag, which is enough to
  show a word read from the wrong packet.
- The top output scheduler, reduced to a read that frees a slot and returns a
  link credit pulse.

Rules that need rewording
-------------------------

- Feltwort-XBAR interface, section Credit counting: "It never sends a credit
  pulse ... nor while ``in{p}_sender_ready`` is low" cannot hold in the cycle
  after ``in{p}_sender_ready`` falls, because the partition registers both the
  input and the pulse. That pulse is lost with the sender's reset.
- The same sentence for ``fabric_ready`` holds only with the fabric_ready rule
  above. "Within 4 cycles" in section Resets leaves the order open.
- The rule that a word's credit pulse is delayed through as many flops as the
  link has stages is exact only when the credit output register is counted
  as one of them, as derived above.
