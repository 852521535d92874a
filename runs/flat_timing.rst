Flat timing: flat-1
===================

``make flat-timing`` on the netlists and extractions of top-whole-1 and
rowgroup-whole-2 (route-4 for each of the four partition copies, each read
with ``read_spef -path``), the top's SDC in each sign-off mode, one sta
session per mode and corner. The summary fails, as it must on negative slack:

.. code-block:: text

   mode     corner setup WNS ps setup TNS ps hold WHS ps hold TNS ps
   func     SS              8.7          0.0        -5.3        -5.3
   func     FF            229.8          0.0       -11.8      -154.6
   shift    SS            378.5          0.0         3.4         0.0
   shift    FF            605.4          0.0        -3.4        -7.4
   capture  SS              8.7          0.0        -5.3        -5.3
   capture  FF            229.8          0.0       -11.8      -154.6
   mbist    SS              8.7          0.0        -5.3        -5.3
   mbist    FF            229.8          0.0       -11.8      -154.6
   flat timing: FAIL

Setup is met everywhere. The hold misses start at the egress ready inputs
(``out0_ready`` to ``g_output[0].u_egress.skid_count_q[1]``, -11.8 ps): the
SDC gives input delays against the register nearest the mean clock arrival,
and in a flat session that mean includes the partitions' registers, so the
ports' reference moves. The sign-off run of the top, which times the
partitions by their views, meets hold there (+2.0 ps).

Each session reports 1,873 drivers without parasitics (``report_parasitic_annotation``),
which the script does not yet fail on and which is not explained yet.
This is the first run of the script on real netlists.
