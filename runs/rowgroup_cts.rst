Row-group partition clock tree and macro clock taps
===================================================

Runs cts-1 to cts-3 of the run table carry ``xbar_rowgroup`` at RTL commit
4206918 through clock tree synthesis and the repair that ``eco.tcl`` runs
after it (``make rowgroup-cts ROWGROUP_RTL_COMMIT=4206918``). They start from a
placement made with the clock driver now in the SDC, so their placement is not
exactly place-3's. ``clock.tcl`` takes the 16 clock gates of the register
files off the clock net before the tree, and ``eco.tcl`` puts each on the tree
net that should bring its macro pin 50 ps ahead of the registers that drive
that macro's pins, then repairs setup and hold with a 10 ps hold margin.

The tree has a BUFx12 root and four to five levels of BUFx12 and BUFx8 to
2,249 register sinks, and the register clock pins see 270 to 285 ps of
insertion delay at SS.

Cause and fix
-------------

In cts-1 every macro clock came 3 to 53 ps after the mean of its registers
instead of 50 ps ahead, although the gates' own clock inputs were on the
tree's second level at 84 to 120 ps. The capture clock of a macro read address
shows why:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        6   24.8   38.0   48.4   78.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1   25.3  381.9  198.1  276.9 ^ ..u_sram.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                 286.5    2.1  279.0 ^ ..u_sram.u_macro/rclk (fakeregfile_128x64)

The ICGx1 in ``xbar_clock_gate`` drives the macro's 25 fF clock pin with a
380 ps slew and 200 ps of delay at SS. ``clock.tcl`` now swaps the 16 macro
gates for ICGx4, which has the same pins and function (the other 256 gates
drive 12 or 13 flops and stay ICGx1). In cts-2 the macro clocks lead their
registers by 32 ps on average, from -16 to +90 ps, and only one hold buffer
sits on a macro pin.

==================================  =========  =========
Figure                              cts-1      cts-2
==================================  =========  =========
macro clock gate                    ICGx1      ICGx4
macro clock lead, mean (ps)         -30        +32
macro clock lead, range (ps)        -53 to +3  -16 to +90
setup WNS after repair, SS (ps)     +61.4      +79.4
hold WS after repair (ps)           +10.0      +10.0
hold buffers                        3,646      3,377
==================================  =========  =========

Hold buffers
------------

The hold buffers of cts-2 end on these pins:

=======================  =======
Load                     Buffers
=======================  =======
SDFH SI (scan shift)     2,391
further hold buffers     684
buffers and inverters    162
SDFH D                   139
macro pins               1
=======================  =======

Nearly all of them pad scan shift paths. A chain link is a QN driving the next
flop's SI a few microns away, and between two flops on one leaf it holds
without padding. Cts-3 stitched each slice's gated flops before its
free-clock ones, to keep most links inside one kind of clock, and saved only
250 buffers (3,127). A padded link of cts-3 at FF shows the real cause, skew
between two gated branches of the tree:

.. code-block:: text

   160.0 ^ ..g_queue[2]..g_entry[2].words_q[6]/CLK    launch, behind clkbuf_3_6__f_clk
   187.2 v ..g_queue[2]..g_entry[2].words_q[6]/QN
   212.5 v ..g_queue[3]..g_entry[4].words_q[10]/SI    after hold9616, hold6991
   198.4 ^ ..g_queue[3]..g_entry[4].words_q[10]/CLK   capture, behind clkbuf_3_7__f_clk
   201.1   data required time (8.0 uncertainty, 4.4 hold, -9.7 pessimism removed)

The tree builder balances the 256 gated branches only coarsely, and two
neighbouring descriptor entries sit 38 ps apart at FF. The fix is to order
each chain after the tree is built, by leaf and in falling clock arrival, so
that every link shifts from a later clock to an earlier one; the stitch then
needs the clock arrivals and moves from global placement to the start of
``eco.tcl``. That is not done yet.

==================================  =========  =========  =========
Figure                              cts-1      cts-2      cts-3
==================================  =========  =========  =========
chain order                         location   location   gated first
hold buffers on SI pins             n/a        3,075      2,752
hold buffers in all                 3,646      3,377      3,127
setup WNS after repair, SS (ps)     +61.4      +79.4      +71.2
==================================  =========  =========  =========

What fails or was not checked
-----------------------------

- The tap search places each gate by a prediction and corrects it once. Four
  macro clocks of cts-2 and three of cts-3 still come up to 24 ps after their
  registers, and the hold repair padded their pins (1 buffer in cts-2, 35 in
  cts-3). A second correction round would close most of that.
- Nothing is routed: clock wires are estimated on M5 and M6, and the leads
  will move with real wires.
- The VSS rail failure on the south edge (Row-group partition through
  placement, What fails) is unchanged.

Insertion delay: register gate subtrees and buffer threshold (rg-cts-t1 to t4)
-------------------------------------------------------------------------------

The partition's mean register arrival sets the whole block's insertion delay,
since the top's trunk and tree are delayed to meet it. Four trials rebuilt the
partition's tree and its repair (``make rowgroup-cts``, 3 threads) from the
placement of a first start of release 1.1's build at 9ac6fbc, whose partition
sources equal release-6's. Each ran in a scratch clone with a scratch pre-CTS
script; the mean arrivals are the SDC's mean over the registers on the
placement estimate, read from each ``4_cts.odb`` with both corners loaded.

The tree of that start (the baseline) reached a gated flop and an ungated one
at SS like this:

.. code-block:: text

   gated:   clk 28.5, clkbuf_0_clk 72.0, clkbuf_1_0_0_clk 115.3, delaybuf_11_clk 162.5,
            clkbuf_2_1__f_clk 208.7, clkbuf_leaf_9_clk 254.1, ICGx1 GCLK 287.3,
            clkbuf_0_..status_clk 317.1, clkbuf_1_0__f_..status_clk 343.6 -> closed_q/CLK 344.4
   ungated: clk 21.6, delaybuf_12_clk 54.2, delaybuf_13_clk 77.2, clkbuf_regs_0_clk 103.9,
            then 6 levels of BUFx12 and BUFx8 (fanouts 5, 4, 2, 14, 12) -> in_last_q/CLK 282.2

The tree builder gives each of the 160 register clock gates (ICGx1, RVT, 11
to 13 flops each) a subtree of two BUFx12 of about 55 ps, and then delays the
ungated registers by two buffers (about 56 ps) to match.

=========  ==============================================  ============  ============  ============  ==========  ============
Run        Change (scratch)                                Mean SS (ps)  Mean FF (ps)  Hold buffers  Setup (ps)  Gate slew SS
=========  ==============================================  ============  ============  ============  ==========  ============
baseline   none (9ac6fbc)                                  303.2         170.9         873           +100.4      30.6 ps
rg-cts-t1  gates as ICGx2 (LVT), nets named to -skip_nets  276.9         157.9         701           +87.8       n/a
rg-cts-t2  gates as ICGx2 (LVT), nets on the skip list     259.6         145.4         728           +85.0       96.9 ps
rg-cts-t3  as t2, SLVT tree buffers                        214.2         128.6         677           +78.0       96.9 ps
rg-cts-t4  gates as ICGx3 (LVT), nets on the skip list     257.5         144.5         741           +69.5       67.5 ps
rg-cts-t5  SLVT tree buffers only                          263.7         160.3         770           +82.6       31.1 ps
=========  ==============================================  ============  ============  ============  ==========  ============

The columns after the means are the hold buffers, and the worst setup slack in
the functional mode, after the repair, and the worst slew at a register
clock gate's output at SS (the macro gates left out).

- rg-cts-t1: the builder still built the 160 subtrees (160 ``CTS-0010``
  lines for the gated nets), so ``-skip_nets`` with these names did not take;
  the gain is the stronger gate's. t2 put the nets on the builder's skip list
  by database object, and no ``CTS-0010`` line is left.
- rg-cts-t2: an ICGx2 driving 12 flops with their wire reaches 96.9 ps of
  slew at SS, over the flow's 90 ps clock-path limit, so t4 took ICGx3
  (67.5 ps).
- The setup and hold columns are the flow's functional-mode figures after the
  repair on the placement estimate; the lower setup figures are still far
  above the 0 ps target.

fa6d22a took t3's buffers with t4's gate, a combination not run as a trial.
Its first full build (release-7's second start, from an empty folder) gave a
mean register arrival of 212.1 ps at SS and 127.7 ps at FF at the clock tree,
695 hold buffers and +73.2 ps of setup after the repair. Routed, it failed:

- sign-off's extraction of the routed base variant put 22 of the 160 gates
  over the first ECO round's 55 ps clock slew target at TT, and the round
  split each gate's flops with a clone of the gate (``eco_clock_clone_*``);
- sign-off's extraction of that round read hold -15.4 ps at FF on 4
  endpoints, all scan links between descriptor entries whose capture clock
  came from a clone, for example

.. code-block:: text

   11   22.8   45.1   28.7  157.0 ^ eco_clock_clone_21/GCLK (ICGx3_ASAP7_75t_L)
                97.9   30.1  187.2 ^ g_input[1].g_queue[7].u_desc_fifo.g_entry[4].words_q[9]$_DFF_P_/CLK
                             -15.4   slack (VIOLATED)

  a 30 ps wire to the flop with 97.9 ps of slew at FF. The partition's second
  round repairs no hold, so the build was stopped there.

e5843ee keeps the gates' subtrees and takes only t5's SLVT tree buffers
(REGISTER_CLOCK_GATE stays in ``macro_clock_gates.tcl``, unset). A gate that
drives its flops itself would need its flops placed as a cluster, which
placement does not do; that was not tried.
