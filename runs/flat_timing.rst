Flat timing across both levels
==============================

Flat timing links the top and the four partition copies from their sign-off
runs' netlists, reads each level's extraction (the partition's once for each
copy, with ``read_spef -path``) and times the top's SDC in one sta session for
each mode and corner. Four runs are recorded here; later ones are in the
release records (runs/release_rebuild.rst).

The flat-8 disagreement traced (view-derate-1)
----------------------------------------------

flat-8 (release-8, runs/release_rebuild.rst) missed hold at FF by 3.0 ps
(TNS -27.7 ps) on ``in4_*`` into ``u_rowgroup2``'s input registers, where the
top's sign-off run top-rec-8 read +9.0 ps on the same path
(``in4_data[44]``). Probe view-derate-1, sta and OpenROAD sessions by hand on
release-8's sign-off databases and extractions (not a sign-off run):

- The top's session with the views, on the same path: the partition's clock
  pin is reached at 163.5 ps in both sessions, and the FF view's hold arc at
  ``in0_data[44]`` (fall) is 125.9 ps.
- The partition alone with its view SDC: the capture register
  ``in_data_q[44]`` is clocked at 180.4 ps from the pin and the data path is
  59.8 ps; clock + hold - data gives the view's arc.
- Flat: the same register is clocked 191.7 ps after the pin, with the same
  slews at every stage. The difference is the derates, which the top's SDC
  sets: 5% late on the capture clock path inside the partition (+9 ps) and 5%
  early on its data path (-3 ps).
- ``write_timing_model`` writes the same view with and without
  ``set_timing_derate`` (the two files are identical), so no check arc of the
  view carries them, and the top derates only delay arcs.
- For every input of the partition at FF, the model's hold arc plus the
  worst underated slack is -8.000 ps and the setup arc plus slack 970.000 ps
  (the uncertainty, and the period less it), so each arc is its worst path's
  constraint. The derated slacks are worse by 10.6 to 14.2 ps at hold and
  10.5 to 14.5 ps at setup (16.8 to 23.1 and 16.6 to 23.8 ps at SS).
- The top's session with an FF view corrected by those differences reads hold
  WHS -3.05 ps and TNS -25.4 ps, against flat-8's -3.0 and -27.7 ps, and at SS
  setup WNS 15.7 ps as before.

The views now carry the correction (flow/xbar_top/view_check_derates.py, doc
constraints, "Views for the top").

flat-4
------

``make flat-timing THREADS=4`` on the recorded runs of trim-1
(build/signoff/xbar_rowgroup) and top-eco-2 (build/signoff/xbar_top), with
the script of 13d8ea7:

=======  ======  ============  ============  ===========  ===========
Mode     Corner  Setup WNS ps  Setup TNS ps  Hold WHS ps  Hold TNS ps
=======  ======  ============  ============  ===========  ===========
func     SS      6.3           0.0           13.6         0.0
func     FF      222.9         0.0           1.3          0.0
shift    SS      328.6         0.0           13.6         0.0
shift    FF      575.8         0.0           1.3          0.0
=======  ======  ============  ============  ===========  ===========

Capture and BIST modes give the func figures, and the summary ends
``flat timing: PASS``. Every driver is annotated (1,949 without a load given a
zero load, the dummy loads among them). The worst hold path at FF now lies
inside a partition (``input_balance_q[0]`` to ``filler_q`` on the scan input),
at +1.3 ps as in the partition's own sign-off run. The partition-to-top paths
that missed by 20.3 ps in flat-3 pass, after the views lost their output load
and the top's ECO repaired hold against the views' earliest arrival.

The flat-3 disagreement traced
------------------------------

flat-3 (below) found hold at FF 19 ps worse than the top's sign-off on the same
partition-to-top paths. The partition's FF view gave ``error0[1]`` a
clock-to-output of 265.5 ps at 1.44 fF, while the partition alone, timed in
one session with its extraction and only the fast corner loaded, gives

.. code-block:: text

   report_checks -to error0[1], set_load 1.44 on the port
   min_delay/hold   error0[1] (output)   242.68
   max_delay/setup  error0[1] (output)   253.24

Writing the view again in the same session with that port's load set to
1.44 fF instead of the SDC's 10 fF gave 254.6 ps, and every other arc was
unchanged. ``write_timing_model`` therefore adds the delay at the SDC's output
load to the arc's own load table. Over all output arcs the 10 fF load had put
13.0 ps on the FF view, 18.0 ps on TT and 27.3 ps on SS (mean over 316 arcs).
The partition's SDC now sets no output load in its view form, and the top's
view session drops it as well (0540628).

The remaining 12 ps between the view (254.6 ps) and the earliest arrival
(242.7 ps) is the view's use of the latest arrival for its arc, which at FF
is about 5% over the earliest. Sign-off derates the view like any cell, so the
top's flow derates the view's early arcs by a further 5% in its own mode, and
the top's ECO repairs hold against that (runs/eco_targeted.rst).

flat-3
------

``make flat-timing THREADS=4`` with the script of 13d8ea7 on the recorded runs
(build/signoff/xbar_top on top-route-2, build/signoff/xbar_rowgroup on eco-2).
Its first start failed as the check should:

.. code-block:: text

   flat_timing.tcl: no parasitics for u_rowgroup0/clkbuf_1_1__f_g_input\[1\].g_queue\[7\].u_desc_fifo.g_entry\[0\].u_words_gate.gated_clk/Y
   Error: flat_timing.tcl, 101 flat_timing.tcl: 8 drivers without parasitics and 0 with some loads missing

The eight are two clock buffers in each partition copy whose every sink the
ECO moved to buffer copies (eco-2), so their nets have no load and no
extraction holds them. The script now gives a zero load to a driver whose net
has no load, as to the dummy loads, and any other unannotated driver still
fails (``every driver annotated, 1957 without a load given a zero load``).

=======  ======  ============  ============  ===========  ===========
Mode     Corner  Setup WNS ps  Setup TNS ps  Hold WHS ps  Hold TNS ps
=======  ======  ============  ============  ===========  ===========
func     SS      -4.2          -19.8         -7.0         -88.2
func     FF      214.0         0.0           -20.3        -3,639.2
shift    SS      389.7         0.0           -7.0         -88.2
shift    FF      576.5         0.0           -20.3        -3,639.2
=======  ======  ============  ============  ===========  ===========

Capture and BIST modes give the func figures. Setup is the top's own miss
(``out0_ready`` into the egress skid words). Hold fails on paths from the
partitions into the top:

.. code-block:: text

   Startpoint: u_rowgroup1/error0[1]$_DFF_P_
   Endpoint: u_config_unit.error_q[7]$_SDFF_PP0_
                         307.0  307.0   clock network delay (propagated)
                         388.3  388.3   clock network delay (propagated)
                                -20.3   slack (VIOLATED)

At FF the partition's register is clocked at 307 ps and the top's at 388 ps.
The top's tree is balanced to the partitions' mean register arrival at SS
(top-route-2: 578.5 against about 570 ps), and the top's delay chain and tree
scale less from SS to FF than the trunk and the partitions' own trees. The
top's own sign-off, which reads the partition's FF view, reports -1.1 ps on the
same endpoint, so the view and the flat netlist disagree by about 19 ps there;
flat-2 on the earlier databases agreed within a few ps. Not traced yet: the
view's clock-to-output at FF against the flat netlist, and whether eco-2's
clock edits or the rebuilt top's tree moved it.

flat-2
------

flat-2 reads top-whole-1 (top-route-1) and rowgroup-whole-4 (route-4). Its
``layout/final.v`` is the same file as rowgroup-whole-2's, which flat-1 read,
and its extraction is a new one. Every session used OpenSTA 3.1.0
(``sta -version``) with 4 threads:

.. code-block:: text

   make flat-timing FLAT_OUT=build/flat_timing_new/after \
     FLAT_TOP_RUN=build/signoff/top-whole-1 FLAT_BLOCK_RUN=build/signoff/rowgroup-whole-4
   make flat-timing-selftest FLAT_OUT=build/flat_timing_new/selftest_out

For the figures before the change, flat-1's script (commit a695ba9) was run
on the same inputs in ``build/flat_timing_new/before``. It gives exactly
flat-1's figures.

Two changes were made to ``flow/checks/flat_timing.tcl``.

- The SDC's port budgets count from ``at_mean_arrival``, the register nearest
  the mean clock arrival. The session now replaces that helper by the pin
  that the top's sign-off run recorded for the same mode and corner
  (``timing/MODE/CORNER/sta.tsv``). flat-1's helper averaged over the
  partitions' registers as well and picked a partition register whose clock
  arrives earlier. In flat-2 the clock arrival at each recorded pin equals the
  recorded one to 0.1 ps.
- The 1,873 drivers without parasitics are the clock tree's dummy loads
  (``clkload*``): 629 at the top and 311 in each partition copy. They have an
  output pin and no output net, so no extraction holds them. Every other
  driver was annotated, and none had a network that missed a load. The
  session now gives those pins a zero pi model and fails on any driver still
  unannotated or partly annotated, and on any line of
  ``report_parasitic_annotation`` that it does not read.

==========  ==========================================================================  ==============  ==========
Clock, SS   Reference pin                                                               Arrival ps      flat-1 ps
==========  ==========================================================================  ==============  ==========
``clk``     ``u_config_unit.error_count_q[59]$_SDFFE_PP0P_/CLK``                          591.8           551.6
``tck``     ``u_tap.state_q[2]$_DFF_PN0_/CLK``                                            110.4           110.4
==========  ==========================================================================  ==============  ==========

==========  ==========================================================================  ==============  ==========
Clock, FF   Reference pin                                                               Arrival ps      flat-1 ps
==========  ==========================================================================  ==============  ==========
``clk``     ``g_row[1].g_link[2].g_queue[1].u_queue.read_address_q[4]$_DFF_P_/CLK``      355.2           331.0
``tck``     ``u_tap.state_q[1]$_DFF_PN0_/CLK``                                            62.6            62.6
==========  ==========================================================================  ==============  ==========

The arrivals are midway between early and late, in the func mode. flat-1's
reference for ``clk`` was ``u_rowgroup3/g_input[1].g_queue[3].u_desc_fifo.g_entry[1].words_q[9]``
at SS and ``u_rowgroup1/u_mbist.element[2]`` at FF, 40.2 ps and 24.2 ps earlier
than the top's own. These flat-1 pins were found in two extra sessions of
flat-1's script (``build/flat_timing_new/explore``).

Results
~~~~~~~

=======  ======  ============  ============  ===========  ===========  ===========
Mode     Corner  Setup WNS ps  Setup WNS ps  Setup TNS    Hold WHS ps  Hold WHS ps
                 before        after         ps after     before       after
=======  ======  ============  ============  ===========  ===========  ===========
func     SS      8.7           -9.5          -39.6        -5.3         16.1
func     FF      229.8         204.9         0.0          -11.8        1.0
shift    SS      378.5         378.5         0.0          3.4          16.1
shift    FF      605.4         605.4         0.0          -3.4         1.0
capture  SS      8.7           -9.5          -39.6        -5.3         16.1
capture  FF      229.8         204.9         0.0          -11.8        1.0
mbist    SS      8.7           -9.5          -39.6        -5.3         16.1
mbist    FF      229.8         204.9         0.0          -11.8        1.0
=======  ======  ============  ============  ===========  ===========  ===========

After the change every session annotates every driver (1,873 of them with a
zero load), hold is met in every mode and corner, and the summary fails on
setup at SS alone:

.. code-block:: text

   flat timing: func SS: setup_wns_ps -9.5
   flat timing: capture SS: setup_wns_ps -9.5
   flat timing: mbist SS: setup_wns_ps -9.5
   flat timing: FAIL

The setup miss is the top's own. Its worst path is ``out2_ready`` to
``g_output[2].u_output_scheduler.read_address[3]``, which is the path, the
slack and the total (-39.6 ps) of top-whole-1's sign-off run at SS. The
worst hold path is a link from a partition into a top queue,
``u_rowgroup1/g_group[2].u_link_scheduler.link_data[17]`` to
``g_row[1].g_link[2].g_queue[1].u_queue.write_data_q[17]``, at +1.0 ps at FF.
The egress ready inputs, which missed hold in flat-1, now meet it.

Bad inputs
~~~~~~~~~~

One func session at SS, started by hand with the variables of the
``make flat-timing`` rule, read rowgroup-whole-3's extraction
(``FLAT_PARTITION_SPEF=build/signoff/rowgroup-whole-3/parasitics/SS.spef``),
which belongs to another routed netlist, into the copies of rowgroup-whole-4.
It failed before timing, with no report written
(``build/flat_timing_new/wrong_spef``):

.. code-block:: text

   Error: flat_timing.tcl, 101 flat_timing.tcl: 12 drivers without parasitics and 524 with some loads missing

``make flat-timing-selftest`` builds a top with four copies of a one-register
partition and needs no database. Its session passes on the fixture's own
extractions (5 dummy loads given a zero load), and fails with the top's
extraction read into the partition copies and with a sign-off record that has
no reference pin for ``clk``. An annotation report with a line the script does
not read was shown to fail once, on a copy of the script whose report gained
an extra line. That case is not in the self-test.

Not run
~~~~~~~

- The TT corner, as in flat-1.
- The libraries are the platform's. The top's sign-off run reads copies of
  the SEQ libraries in which the clock gates' output arcs have no ``when``
  condition. The setup figures at the top's ports still equal that run's.
- ``make flat-timing`` with its default inputs (``build/signoff/xbar_top`` and
  ``build/signoff/xbar_rowgroup``), since those runs do not exist yet.

flat-1
------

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
