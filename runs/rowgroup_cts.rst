Row-group partition clock tree and macro clock taps
===================================================

Runs cts-1 and cts-2 in runs.csv carry ``xbar_rowgroup`` at RTL commit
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
flop's SI a few microns away, and the SI hold time is negative at FF, so a link
between flops on one leaf passes. The links that fail shift from a flop on the
free clock into one of the 2,944 descriptor flops behind the 256 entry
gates, whose clock comes a gate delay later. ``stitch.tcl`` now snakes through
each slice's gated flops first and its free-clock flops after, so that most
links stay inside one kind and the one crossing goes from late to early. The
run with that order was not finished when this record was written.

What fails or was not checked
-----------------------------

- The tap search places each gate by a prediction and corrects it once; four
  macro pins still come up to 16 ps after their registers. Their inputs hold
  without padding at SS, but the fast corner was not examined pin by pin.
- Nothing is routed: clock wires are estimated on M5 and M6, and the leads
  will move with real wires.
- The VSS rail failure on the south edge (rowgroup_place.rst) is unchanged.
