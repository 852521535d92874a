Top level through placement
===========================

Runs top-place-1 and top-place-2 of the run table build ``xbar_top``
(``make place-top``) through synthesis with the partition as a black box, the
floorplan, the power grid, global placement, repair and detailed placement.
The partition is read from its early abstract, written from its placed
database (``make rowgroup-abstract``). Timing is at SS with ideal clocks, 5%
derates and 30 ps of setup uncertainty, in the flow's own mode, where
``scan_en`` and ``test_mode`` are free. Hold is not repaired before the clock
tree, and the top's own scan chains are not yet swapped or stitched.

Synthesis gave 36,155 cells besides the 32 register files and 4 partitions,
which is over the specification's ceiling of 34,000 for the top. The die is 389.7 x 237 um. The
partitions and macros cover 58% of the core, the cells 13% of what remains.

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

==============================  ============  ============
Figure                          top-place-1   top-place-2
==============================  ============  ============
WNS at SS (ps)                  -73.5         +24.4
TNS at SS (ps)                  -305.0        0
Hold WS, ideal clocks (ps)      -17.2         -17.1
Instances placed                50,645        51,735
Cell area, no macros (um2)      5,090         5,225
==============================  ============  ============

Worst paths of top-place-2 at SS (pins counted along the path):

======  ==========================  ==================================================  ====
Slack   Start                       End                                                 Pins
======  ==========================  ==================================================  ====
+24.4   ``out4_ready``              ``g_output[4].u_output_scheduler.last_index_q[1]``  22
+24.6   ``scan_in[8]``              ``u_rowgroup0/scan_in[8]``                          16
+39.9   ``out3_ready``              ``g_output[3].u_egress.reserved_q[1]``              24
+134.5  ``u_rowgroup0/scan_out[9]`` ``scan_out[9]``                                     8
+211.3  ``u_mbist.bist_enable``     ``g_row[0].g_link[0].g_queue[1].u_queue.write_data_q[6]``  18
======  ==========================  ==================================================  ====

The worst are input ports with their 450 ps budget ahead of up to ten cells
of the output scheduler, and the scan inputs of the northmost partition,
200 um from their pins. Register-to-register paths keep 211 ps. The early
sign-off on the placed database passes lock, placement (taps), sdc,
constrained and exceptions in all four modes. Paths through the partition
were not judged there, because its views were not yet in the folder that the
configuration names.

Not yet done: the top's own scan chains, the clock tree and routing. The
link wires' routing over the macro field is untested until global routing.
