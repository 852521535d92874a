Top clock tree, first attempt
=============================

top-cts-1 builds the top's clock tree at commit 02a38ef. To start before the
partition was routed, the top was placed at 85e451c (``do-place``, top-place-4) on the
views of the placed partition, and the tree was built on views written from
the partition's clock tree database (``ROWGROUP_ABSTRACT_SOURCE=4_cts``), whose
clock latency is 315 ps at SS and 180 ps at FF. The run stopped after the tree
and its timing repair. It decided nothing that the next run can keep as it
is, and it showed three faults.

The scan swap and stitch work at the top: 5,804 flops (the TAP and the
``tck`` synchronizer stay off the chains) in 12 chains of 483 and 484, ports
48 to 59. The first tree stopped in ``reorder.tcl`` because placement had
buffered the last link of chain 50 through more than six buffers, and the trace
gave up there. Commit 02a38ef follows up to 32.

.. code-block:: text

   macro_clock_gates.tcl: 64 macro clock gates off the tree
   clock_eco.tcl: macro clock taps (57 moved once)
   reorder.tcl: 12 chains reordered by clock arrival, 122 repair buffers removed
   clock_eco.tcl: 6949 hold buffers
   worst slack max -184.06
   worst slack min 9.65

Faults
------

- The top's register clock pins see 725 to 762 ps of insertion delay at SS,
  against about 280 ps inside a partition. The tree, not the data, sets the
  6,949 hold buffers and most of the setup miss. Whether the tree builder
  balanced the top's flops to the partitions' clock pins plus their view
  latency, or the trunk across the 367 um die is that slow, is not known yet.
- Reordering by clock arrival ignores location between clock groups. In a
  partition a chain's flops lie in a slice about 20 um wide, but at the top a
  chain spans a slice of the whole 116 by 237 um region, so links run across
  it. The first link of chain 56 is 78 fF with a 1,268 ps slew and 421 ps of
  wire delay.
- The repair after the tree runs ``repair_timing`` only, so the slew and
  capacitance of the relinked nets are not repaired (``repair_design`` runs
  again only at global routing).

.. code-block:: text

   Startpoint: scan_in[56] (input port clocked by clk)
   Endpoint: g_output[2].u_egress.skid_data_q[11]$_DFF_P_
                 762.4  762.4   clock network delay (propagated)
     78.0   40.2   39.0 1306.2 v scan_in_buffer_56/Y (BUFx10_ASAP7_75t_SL)
          1268.8  420.6 1726.9 v g_output[2].u_egress.skid_data_q[11]$_DFF_P_/SI
                        -184.06   slack (VIOLATED)

The worst setup paths are of this kind: flow-mode paths from ``scan_in`` at
1 GHz, which sign-off times only in shift mode at 10 ns, and which the flow
keeps for hold repair.

Next
----

- Keep the chain order of ``stitch.tcl`` at the top, or reorder only inside
  the columns that the stitch snakes through.
- Run ``repair_design`` after the relinking, before ``repair_timing``.
- Read the tree's levels from the partitions' clock pins to the top's flops,
  and build the top's trunk with the partitions' latency in view.

top-cts-2 (b7a5f99) keeps the stitch order at the top and is otherwise the
same run. It needed more hold buffers, not fewer (7,574), and its worst setup
paths are again flow-mode paths: the top's ``scan_in`` ports to the
partitions' ``scan_in`` pins (-169.4 ps) and egress skid registers of output 2
(-150 ps). So the reorder was not what made the hold buffers; the tree's
insertion delay is the first thing to settle. The top was not routed in this
session.
