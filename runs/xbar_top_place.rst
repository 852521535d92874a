Top level through placement
===========================

Runs top-place-1 to top-place-3 of the run table build ``xbar_top``
(``make place-top``) through synthesis with the partition as a black box, the
floorplan, the power grid, global placement, repair and detailed placement.
The partition is read from its early abstract, written from its placed
database (``make rowgroup-abstract``). Timing is at SS with ideal clocks, 5%
derates and 30 ps of setup uncertainty, in the flow's own mode, where
``scan_en`` and ``test_mode`` are free. Hold is not repaired before the clock
tree, and the top's own scan chains are not yet swapped or stitched.

Synthesis gave 36,155 cells besides the 32 register files and 4 partitions,
which is over the specification's ceiling of 34,000 for the top. Runs 1 and
2 had a die of 389.7 x 237 um for the 255.636 um partition; run 3 has
367.7 x 237 um for the 233.658 um partition of 5 descriptor entries.

Cause and fix
-------------

The first global placement ran in routability mode and did not converge in
1,650 iterations: the placer's congestion estimate spreads each net over its
box, counts those that span a partition as overflow on the partition's
blocked layers (41% of the tiles), and inflates cells without moving them.
With ``GPL_ROUTABILITY_DRIVEN = 0`` it finished in 20 minutes.

Top-place-1 then missed by 73.5 ps, all on paths from the ``scan_en`` port
to the partitions' ``scan_en`` pins and the macros' clock gates, about 200 um
away with 500 ps of outside delay::

    PATH -73.5 scan_en -> u_rowgroup0/scan_en
    PATH -67.0 scan_en -> u_rowgroup1/scan_en
    PATH -14.2 scan_en -> g_row[3].g_link[0].g_queue[1].u_queue.u_write_gate.u_icg/SE

Every sign-off mode holds ``scan_en`` by case analysis, so top-place-2 gives
it and ``test_mode`` no outside delay in the flow's mode. Top-place-2 also
halves the M5 and M7 strap pitches over the macro field (estimated VDD drop
of the top from 12.2 to 9.2 mV).

==============================  ============  ============  ============
Figure                          top-place-1   top-place-2   top-place-3
==============================  ============  ============  ============
WNS at SS (ps)                  -73.5         +24.4         +51.0
TNS at SS (ps)                  -305.0        0             0
Hold WS, ideal clocks (ps)      -17.2         -17.1         -17.2
Instances placed                50,645        51,735        51,176
Cell area, no macros (um2)      5,090         5,225         5,175
==============================  ============  ============  ============

Top-place-3 first read a partition view written from the placed partition,
whose one unbuffered clock net gave the view 2.6 ns of clock latency::

    -1523.7 -553.7   macro clock tree delay
    -821.9   slack (VIOLATED)   g_output[0].u_output_scheduler.link_credit[3] -> u_rowgroup3/lnk0_credit[0]

The view now takes the ideal clock before the tree (``flow/xbar_top/abstract.tcl``).
The run then missed by 57.5 ps on ``u_rowgroup0/scan_out[10]`` to the
``scan_out[10]`` pin, 200 um south, timed at 1 GHz. The tester strobes
``scan_out`` only while shifting at 10 ns, so the modes at 1 GHz now have
false paths to ``scan_out`` and from ``scan_in``, and the flow's mode gives
``scan_out`` no outside delay. Timed again with that SDC, top-place-3 has
these worst paths at SS (pins counted along the path):

======  =============================  ==========================================================  ====
Slack   Start                          End                                                         Pins
======  =============================  ==========================================================  ====
+51.0   ``out0_ready``                 ``g_output[0].u_egress.skid_data_q[18]``                    24
+51.7   ``out0_ready``                 ``g_output[0].u_egress.skid_data_q[22]``                    24
+164.2  ``u_rowgroup0/in0_credit[7]``  ``in0_credit[7]``                                           4
+222.7  ``u_mbist.bist_enable``        ``g_row[0].g_link[0].g_queue[1].u_queue.write_data_q[26]``  20
======  =============================  ==========================================================  ====

The worst are the ready inputs with their 450 ps budget ahead of about ten
cells of the egress skid control. Register-to-register paths keep 223 ps. The
early sign-off on the placed database (``make early-top``) passes lock,
placement (taps), sdc, constrained and exceptions in all four modes. Paths
through the partition were not judged there, because its views were not yet
in the folder that the configuration names.

Not yet done: the top's own scan chains, the clock tree and routing. The
link wires' routing over the macro field is untested until global routing.
