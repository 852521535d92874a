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
