Feltwort-XBAR interface
=======================

Feltwort-XBAR switches whole packets from eight ingress ports to eight egress
ports. This note gives what is seen at the ports and in the configuration
registers, fully enough to verify the block from. All signals are synchronous
to the rising edge of ``clk`` unless the tables say otherwise. Times are in
``clk`` cycles of 1.0 ns.

Ports of ``xbar_top``
---------------------

Indices ``p`` and ``o`` run from 0 to 7.

================================  =====  =======  ============================================
Port                              Dir    Width    Meaning
================================  =====  =======  ============================================
``clk``                           in     1        core clock, 1.0 GHz (10 ns in scan shift)
``rst_n``                         in     1        core reset, low active, asynchronous assert
``fabric_ready``                  out    1        registered, high while the fabric accepts traffic
``in{p}_valid``                   in     1        a word is offered on ingress port p
``in{p}_data``                    in     64       word
``in{p}_bytes``                   in     3        valid bytes minus one, read on the last word only
``in{p}_last``                    in     1        last word of a packet
``in{p}_sender_ready``            in     1        the sender of port p counts credit pulses
``in{p}_credit``                  out    8        bit o: one word freed in the queue toward output o
``in{p}_pkt_credit``              out    8        bit o: one descriptor entry freed toward output o
``out{o}_valid``                  out    1        a word is offered on egress port o
``out{o}_data``                   out    64       word
``out{o}_bytes``                  out    3        valid bytes minus one (7 on every word but the last)
``out{o}_last``                   out    1        last word of a packet
``out{o}_ready``                  in     1        the egress MAC takes the word
``tck``                           in     1        TAP clock, 25 MHz, asynchronous to ``clk``
``trst_n``                        in     1        TAP reset, low active, asynchronous
``tms``, ``tdi``                  in     1        TAP mode select and data in, sampled on the rising edge of ``tck``
``tdo``                           out    1        TAP data out, changes on the falling edge of ``tck``
``scan_en``                       in     1        scan shift enable, 0 in functional operation
``test_mode``                     in     1        scan test mode, 0 in functional operation
``scan_in``                       in     62       scan chain inputs
``scan_out``                      out    62       scan chain outputs
================================  =====  =======  ============================================

``scan_in`` and ``scan_out`` bits ``12k`` to ``12k+11`` belong to row-group
partition ``k`` (k = 0 to 3), and bits 48 to 61 to the top. The chains exist
only in the netlist after scan insertion. In the RTL ``scan_out`` is tied low.

Packet format
-------------

A packet is one header word followed by its payload. The header length field
is authoritative inside the fabric.

=========  ==========  ===============================================================
Bits       Field       Meaning
=========  ==========  ===============================================================
3:0        ``dest``    0 to 7: egress port. 8: configuration unit. 9 to 15: invalid
17:4       ``length``  payload bytes, 64 to 9,216, header excluded
20:18      ``reply``   egress port of the answer, read only when ``dest`` is 8
63:21      user        carried unchanged
=========  ==========  ===============================================================

A packet of ``length`` L has ``W = 1 + ceil(L / 8)`` words, so 9 to 1,153
words. Its last word carries ``(L - 1) mod 8 + 1`` valid bytes in its low
bytes.

Every packet is charged to one queue of its input, the *charge index* ``q``:
``dest`` when ``dest`` is 0 to 7, ``reply`` when ``dest`` is 8, and
``dest mod 8`` when ``dest`` is 9 to 15.

Ingress
-------

A word is transferred on port p at a rising edge of ``clk`` at which
``in{p}_valid`` and ``fabric_ready`` are both high. There is no ready signal.
The sender must hold credit for every word.

Credit counting
~~~~~~~~~~~~~~~

The sender keeps, for each charge index q, a word credit count ``WC[q]`` and
a descriptor credit count ``DC[q]``:

- Every cycle in which ``in{p}_credit[q]`` is high adds one to ``WC[q]``, and
  every cycle in which ``in{p}_pkt_credit[q]`` is high adds one to ``DC[q]``.
- A header costs one descriptor credit and one word credit, and every later
  word of the packet costs one word credit, all on the packet's charge index.
- The sender never lets a count go below zero.
- While ``fabric_ready`` is low the sender holds both counts at zero, ignores
  credit pulses, and abandons any packet that it has started. Its first word
  after ``fabric_ready`` rises is a header.

The fabric holds 64 words and ``DESC_ENTRIES`` descriptors (5 in this
design) for each queue. It never sends a credit pulse while ``fabric_ready``
is low, nor while ``in{p}_sender_ready`` is low, except that pulses can
follow a fall of ``in{p}_sender_ready`` for two cycles, through the port
registers. Credit owed during such
cycles is kept and sent later, at most one pulse per bit per cycle, so credit
returns that coincide on one bit are sent in successive cycles.

Grant after reset
~~~~~~~~~~~~~~~~~

The fabric owes each queue its full credit when it leaves reset: 64 pulses
on each bit of ``in{p}_credit`` and ``DESC_ENTRIES`` pulses on each bit of
``in{p}_pkt_credit``. Its first pulse comes three cycles after
``fabric_ready`` rises, or two cycles after ``in{p}_sender_ready`` rises if
that is later, and each bit then pulses in every cycle in which
``in{p}_sender_ready`` is high until the queue's credit has been sent. A
sender raises ``in{p}_sender_ready`` when it is out of its own reset and
counting, at any time before or after ``fabric_ready`` rises, and keeps it
high while it runs. A sender that is reset while the
fabric runs loses the credit that it held, so resetting a sender in traffic
also requires ``rst_n``.

When credit returns
~~~~~~~~~~~~~~~~~~~

=====================================  =====================================================
Event                                  Credit returned on charge index q
=====================================  =====================================================
a stored word reaches the top queue    one word credit, in the cycle after the top registers it
a packet starts on its link            one descriptor credit, in the cycle before its header
                                       leaves on the link, at the earliest
a word that the fabric drops           one word credit at once (within 4 cycles)
a dropped packet                       one descriptor credit at once (within 4 cycles)
a filler word (see below)              none
=====================================  =====================================================

A word's credit never returns before the top has accepted the word. The
top returns link credit when it reads a word from its queue, and up to four
words read that way wait in the egress register and its skid buffer. So for
each output the word credits returned by a row group exceed the words
delivered on that egress port by at most 132: the top queue's 128 words and
those four.

Malformed packets
~~~~~~~~~~~~~~~~~

Every case below conserves credit and leaves every output able to move.
Each is counted in an error counter of its input (see Registers).

=====================================  ===========================================  ========
Case                                   Outcome                                      Counter
=====================================  ===========================================  ========
``dest`` 9 to 15, or ``length``        every word up to ``in{p}_last`` is dropped    kind 0
outside 64 to 9,216
``in{p}_last`` on word k < W           the k words are forwarded, followed by       kind 1
                                       W - k filler words of zero data
words after word W, up to ``last``     dropped, counted from word W, which arrives  kind 2
                                       without ``in{p}_last``
``in{p}_last`` on word W with          forwarded unchanged                          kind 2
``in{p}_bytes`` not ``(L-1) mod 8``
=====================================  ===========================================  ========

A header with ``in{p}_last`` high is a packet of one word (k = 1). A
malformed packet counts once, whatever else is wrong with it.

Egress
------

A word is transferred on port o at a rising edge of ``clk`` at which
``out{o}_valid`` and ``out{o}_ready`` are both high. Once ``out{o}_valid`` is
high, it and the data, bytes and last outputs hold until the transfer, except
that a reset drops them. ``out{o}_ready`` may change in any cycle.

Each packet leaves whole and unchanged, header first, and its last word has
``out{o}_last`` high and ``out{o}_bytes`` equal to ``(L - 1) mod 8``. Every
other word has ``out{o}_bytes`` equal to 7. Packets from one input to one
output leave in the order in which they entered. An answer keeps its place
among the packets from its input to its reply port. Packets from different
inputs to one output are not interleaved, and their order is free.

Each output shares its time among the row groups, and each partition link
among its queues, by byte-weighted round robin. Over a period in which two
queues stay backlogged, each receives between 40% and 60% of the bytes that
they share, whatever their packet sizes. A queue stays backlogged while its
sender keeps the next packet for that output queued and sends each word as
soon as its credit allows. To keep the share of a queue whose packets need
most of a top queue, an output can idle for up to 12 cycles and a link for
up to 15 while that queue refills.

While ``fabric_ready`` is low, ``out{o}_valid`` is low, and the egress MAC
drops any packet that it has open.

Performance
-----------

=============================================================  =============
Figure                                                         Bound
=============================================================  =============
header in to header out, no contention, ``out{o}_ready`` high  at most 14 cycles
share of cycles in which each output moves a word, every        at least 95%
input at full rate with 64-byte packets to uniform random
destinations
=============================================================  =============

In the peak workload each input keeps eight packets queued, draws each
packet's destination independently and uniformly, and sends next the oldest
queued packet whose queue has credit for it. The share is taken over at least
100,000 cycles once the queues have filled.

No contention means that no other packet uses the packet's link or its
output. Configuration answers meet the same bound, from the command header in
to the answer header out.

With long packets the share is lower, because an ingress stream carries one
packet at a time and blocks behind it. The plan derives this limit.

Configuration unit
------------------

A packet with ``dest`` 8 is a configuration packet. Each payload word is one
command, and the unit answers each command with one word. The answer packet
leaves on egress port ``reply``. It has the command packet's length, and its
header is the command header with bits 3:0 set to ``reply``.

=========  =====================================================
Bits       Command word
=========  =====================================================
63         1: write, 0: read
47:32      register address
31:0       write data
=========  =====================================================

The answer word carries bits 63:32 of the command, and in bits 31:0 the
register's value before the command. Commands of one packet act in order, so
a read that follows a write in the same packet returns the written value.
Filler words of a short configuration packet are reads of address 0.

The unit serves one packet at a time. When it is free and several outputs
hold a configuration packet at the head of their next queue, it serves them
in round robin, starting from the output after the one that it served last
(output 0 first after a reset). An output therefore waits for at most seven
packets of the others, and its egress port idles meanwhile.

Registers
~~~~~~~~~

====================  ===============  ======  ==========  ======================================
Address               Name             Access  Reset       Meaning
====================  ===============  ======  ==========  ======================================
0x0000                ``ID``           RO      0x58424152  design identifier
0x0001                ``SCRATCH``      RW      0           free for software
0x0002                ``PARAMETERS``   RO      5           bits 7:0: ``DESC_ENTRIES``
0x0010 + 4p + k       ``ERROR_COUNT``  RW      0           errors of kind k (0 to 2) on input p
====================  ===============  ======  ==========  ======================================

An error count is 16 bits wide, reads as zero in bits 31:16, and stops at
0xFFFF. A write sets it to bits 15:0 of the data. When a write and an error
meet in one cycle, the written value is kept and that error is not counted.
An error is counted within 16 cycles of the word that shows it. A read of an
unmapped address returns zero, and a write to it or to a read-only register
does nothing. Registers are cleared by ``rst_n`` and by the start of memory
BIST, and kept through a ``trst_n`` alone.

Test access port
----------------

The TAP follows IEEE 1149.1: its state machine moves on the rising edge of
``tck``, ``tdi`` and ``tms`` are sampled there, and ``tdo`` changes on the
falling edge. ``tdo`` is valid in Shift-IR and Shift-DR and low otherwise.
The instruction register is 4 bits long and is loaded on the falling edge of
``tck`` in Update-IR. Capture-IR loads 0001, and Test-Logic-Reset loads
``IDCODE``.

============  ========  ====  =================================================
Instruction   Code      Bits  Data register
============  ========  ====  =================================================
IDCODE        0010      32    0x15842001 (version 1, part 0x5842, bit 0 high)
MBIST_CTRL    1000      2     bit 0: select, bit 1: start; loaded on the falling
                              edge of ``tck`` in Update-DR, captured as it stands
MBIST_STATUS  1001      10    bits 4:0: done, bits 9:5: fail; bit k for
                              partition k, bit 4 for the top; read only
BYPASS        1111      1     all other codes select BYPASS too
============  ========  ====  =================================================

Memory BIST
~~~~~~~~~~~

Memory BIST tests all 64 macros in parallel, in five engines (one in each
partition and one at the top), with a March C- algorithm on data backgrounds
of all zeros and all ones:

1. Set select. The core is then held in reset, and ``fabric_ready`` falls.
2. Set start (rising from 0). Every engine clears its done and fail bits and
   runs. One macro operation is issued every other cycle, so a run takes
   about 2,600 ``clk`` cycles. Start acts only when it rises while select is
   set, so select must be set in an update before the one that sets start.
   Setting both in one update can reach an engine as start first, and it
   then never runs.
3. Read MBIST_STATUS until all five done bits are set. A set fail bit marks
   an engine that read a wrong word. An engine's fail bit is final four
   ``clk`` cycles before its done bit rises, so a capture that shows an
   engine done shows its final fail bit.
4. Clear select. The core restarts exactly as after ``rst_n``: queues are
   empty, credit is granted again, and the registers are cleared. Clearing
   select also clears done and fail.

Status crosses into ``tck`` through synchronizers, so it lags by up to three
``tck`` cycles.

Resets
------

=========================  ====================================================================
Event                      Outcome
=========================  ====================================================================
``rst_n`` low              Within 4 cycles ``fabric_ready`` falls, ``out{o}_valid`` falls and
                           credit pulses stop. Every queue and register of the ``clk`` domain
                           is cleared, a running BIST engine stops, and the TAP is unchanged.
``rst_n`` rises            ``fabric_ready`` rises between 3 and 8 cycles later (unless BIST
                           select is set), and the credit grant follows.
Test-Logic-Reset          Reached by ``trst_n`` low or by five ``tck`` cycles with ``tms``
                           high. The instruction becomes IDCODE, and select and start clear.
                           Traffic goes on. If select was set, the core restarts as after
                           ``rst_n``. A select that is cleared so less than two ``clk``
                           cycles after its update may be missed.
BIST select set            ``fabric_ready`` falls within 8 ``clk`` cycles of the ``tck`` edge
                           that updates MBIST_CTRL, otherwise as ``rst_n`` low, except that
                           the engines run on start.
BIST select cleared        As ``rst_n`` rising, counted from the ``tck`` edge that updates
                           MBIST_CTRL.
=========================  ====================================================================

The cycle counts hold with ``test_mode`` low. A low pulse of ``rst_n`` of any
width that clears the reset synchronizer acts as the table gives, and the
core's reset then lasts at least three cycles.

``trst_n`` must be low at power-on. No port accepts a transfer while the logic
behind it is in reset: ingress words are ignored while ``fabric_ready`` is
low, and ``out{o}_valid`` is low. A sender's first word after a reset is the
first that its credit allows, and it is taken.

At power-on the registers start at arbitrary values, so ``fabric_ready`` can
be high until ``rst_n`` has acted as the table gives. The credit outputs are
low in every cycle in which ``fabric_ready`` is low, from power-on too, so a
sender that counts as above holds no credit when ``fabric_ready`` first
rises.

Row-group partition ``xbar_rowgroup``
-------------------------------------

The four partitions ``u_rowgroup0`` to ``u_rowgroup3`` are hardened copies of
one block. Partition k serves ingress ports 2k and 2k+1 as its inputs 0 and 1.
Every port is registered inside the partition, in both directions.

================================  ======  =====  ========================================================
Port                              Dir     Width  Meaning
================================  ======  =====  ========================================================
``clk``, ``rst_n``                in      1      ``rst_n`` here is synchronous, driven by a top register
``in{i}_valid``, ``_data``,       in             ingress of input i (0, 1), as at the top
``_bytes``, ``_last``,
``_sender_ready``
``in{i}_credit``,                 out     8      as at the top
``in{i}_pkt_credit``
``lnk{g}_valid``                  out     1      a word on link g (0 to 3)
``lnk{g}_sel``                    out     1      0: for output 2g, 1: for output 2g+1
``lnk{g}_data``                   out     64     word
``lnk{g}_credit``                 in      2      bit s: one word freed in top queue (k, 2g+s)
``error{i}``                      out     3      bit j: one error of kind j on input i (a pulse)
``mbist_en``                      in      1      BIST select, synchronized at the top
``mbist_start``                   in      1      BIST start, synchronized at the top
``mbist_done``, ``mbist_fail``    out     1      engine status
``scan_en``                       in      1      as at the top
``scan_in``, ``scan_out``         in/out  12     the partition's chains
================================  ======  =====  ========================================================

A link carries the words of whole packets, each word with its output
select. A link word is sent only against credit of the target top queue,
which holds 128 words and returns one ``lnk{g}_credit`` pulse for each word
that it gives to its output. The partition counts that credit from 128 after
reset.
