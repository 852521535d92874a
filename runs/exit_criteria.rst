Exit criteria on the final netlists
===================================

The top's recorded sign-off run (build/signoff/xbar_top, at 5464688)
simulates the bench on the routed top of top-eco-2, with four draws of
power-up values (all ones and three seeds) for each run, in Verilator with the
kit's cell models. Its gatesim check passed 24 of 24 items. The lines below are
the bench's own, from the logs of the routed netlist (``gatesim/final``).

In that simulation the four partitions are their RTL, the model that the
top's sign-off configuration gives the hardened block; the routed partition
netlist (trim-1) is simulated only in the partition's own run
(build/signoff/xbar_rowgroup, gatesim 24 of 24). The earlier version of this
record, on top-route-2, called the partitions eco-2's routed netlist; that was
wrong. The routed top with the four routed partition netlists in one
simulation, as the exit criteria ask, was run afterwards with a script of our
own and is recorded under "Routed top with the routed partitions" below.

Sustained workload
------------------

Every input at full rate with 64-byte packets, uniform random destinations
and random payload (run ``workload``):

.. code-block:: text

   ones   OCCUPANCY out0 99.78% out1 99.78% out2 99.78% out3 99.55% out4 99.78% out5 99.78% out6 99.33% out7 99.55%
   seed1  OCCUPANCY out0 99.78% out1 99.78% out2 99.78% out3 99.55% out4 99.78% out5 99.78% out6 99.33% out7 99.55%
   seed2  OCCUPANCY out0 100.00% out1 100.00% out2 100.00% out3 99.55% out4 99.55% out5 100.00% out6 100.00% out7 99.78%
   seed3  OCCUPANCY out0 99.78% out1 100.00% out2 99.78% out3 99.33% out4 100.00% out5 99.78% out6 99.55% out7 99.78%

The lowest output moves a word in 99.33% of cycles, against at least 95%.

Latency
-------

Header in to header out with no contention (run ``latency``), the same in every
draw:

.. code-block:: text

   LATENCY header in to header out: 10 cycles (largest of 832 packets)
   LATENCY header in to header out: 10 cycles (smallest of 832 packets)

against at most 14 cycles.

Memory BIST through the TAP
---------------------------

The ``mbist`` run selects BIST, starts all five engines and reads their status
through the TAP in mid-traffic. The status register holds five done bits and
five fail bits, engine 4 being the top's:

.. code-block:: text

   mbist                            status 0000011111   all 64 macros pass, 2,360 to 2,720 cycles
   mbist, sram_fault=u_rowgroup2    status 0010011111   partition 2's engine reports the fault
   mbist, sram_fault=dut            status 1111111111   a fault in every macro fails all five engines

The fault is made by the register-file model (bit 5 of word 17 stuck at one in every macro on the named path), and each
run ends ``BENCH PASS`` in every draw.

Routed top with the routed partitions
-------------------------------------

We simulated the routed top of top-trim-1 (trim variant, the final top) with
the routed partition netlist of trim-1 (trim variant) in each of the four instances
``u_rowgroup0`` to ``u_rowgroup3``. The partitions keep their instance names,
so the register-file model finds its fault path, and the two netlists hold the
64 macros. The command was

.. code-block:: text

   make exit-criteria THREADS=2

which runs our own script (flow/checks/exit_criteria.py, output in
build/exit_criteria/final) and not the sign-off tool. It compiles the bench,
both netlists, the kit's cell models and the register-file model once in
Verilator, without timing delays, and runs each case at 1 GHz in four draws of
power-up values (all ones and seeds 1 to 3). The netlists read were

* build/xbar_top/results/asap7/xbar_top/trim/6_final.v (sha256 96ee7a38dc64)
* build/xbar_rowgroup/results/asap7/xbar_rowgroup/trim/6_final.v (sha256 7063bd1534c3)

Note that the run-time copy of the cell models keeps the kit's gates but
replaces its flop and latch primitives by two-state modules with nonblocking
updates. Without delays, Verilator lets the kit's primitives race through the
clock tree, so one flop takes its neighbour's new value in the same edge.

All 20 runs passed, and each ended ``BENCH PASS``. The lines below are the
bench's own, from build/exit_criteria/final/runs.

.. code-block:: text

   ones   OCCUPANCY out0 100.00% out1 100.00% out2 99.55% out3 100.00% out4 99.78% out5 99.55% out6 99.78% out7 99.55%
   seed1  OCCUPANCY out0 99.78% out1 99.78% out2 99.78% out3 99.55% out4 99.78% out5 99.78% out6 99.33% out7 99.55%
   seed2  OCCUPANCY out0 100.00% out1 100.00% out2 100.00% out3 99.55% out4 99.55% out5 100.00% out6 100.00% out7 99.78%
   seed3  OCCUPANCY out0 99.78% out1 100.00% out2 99.78% out3 99.33% out4 100.00% out5 99.78% out6 99.55% out7 99.78%

   LATENCY header in to header out: 10 cycles (largest of 832 packets)
   LATENCY header in to header out: 10 cycles (smallest of 832 packets)

   mbist: all engines done between 2360 and 2720 clk cycles after start, status 0000011111
   mbist: all engines done between 2360 and 2720 clk cycles after start, status 0010011111   (sram_fault=u_rowgroup2)
   mbist: all engines done between 2360 and 2720 clk cycles after start, status 1111111111   (sram_fault=dut)

The latency and memory BIST lines are the same in every draw. The seeded
draws give the same occupancy as the sign-off gatesim with the partitions as
RTL. The all-ones draw differs because the sign-off run also sets seed 1 for
it, which changes the random traffic, while our script leaves the seed at its
default.

.. list-table::
   :header-rows: 1

   * - Exit criterion
     - Limit
     - Routed top with routed partitions
   * - Lowest output occupancy, ``workload``
     - at least 95%
     - 99.33%
   * - Latency, ``latency``
     - at most 14 cycles
     - 10 cycles, largest and smallest
   * - Memory BIST through the TAP, ``mbist``
     - every macro passes
     - status 0000011111 in every draw
   * - Fault in partition 2's macros
     - reported
     - status 0010011111, engine 2 fails
   * - Fault in every macro
     - reported
     - status 1111111111, every engine fails

The compile took 526 s with two build jobs. The runs took 3 to 4 s each for
``workload`` and ``latency``, 16 to 20 s for ``mbist`` and 5 to 8 s for each
fault run. The same target on the top before its second ECO round (top-eco-2,
``eco/6_final.v``, sha256 02a36d9164b4, four build jobs, 473 s to compile and
8 min 35 s in all) printed exactly the same lines.

The script fails when a run fails, crashes or runs out of time, when a
line it expects is missing, on an occupancy or latency outside its limit, and
when a memory BIST status differs from the one expected for its fault. Its self-test (``make exit-criteria-selftest``) ties the write enable
of one macro (``g_group[0].g_input[0].u_sram.u_macro``) low in a copy of the
partition netlist, so that macro is never written in any of the four
partitions. On that copy, in the all-ones draw, the check failed
``workload``, ``latency``, ``mbist`` and ``mbist`` with the fault in
``u_rowgroup2``, each on the bench's first error (a header of all ones at
cycle 330 to 639), and ended ``EXIT CRITERIA FAIL`` as it must. The run with a
fault in every macro passed, because the bench then sends no traffic and
expects every engine to fail.

Not run: the exit criteria on the partition alone beyond its own sign-off
gatesim (24 of 24 in build/signoff/xbar_rowgroup), any simulation with
timing delays.
