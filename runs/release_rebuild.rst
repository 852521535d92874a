Clean rebuild on a new machine (release-3)
==========================================

The build folders of every earlier run were lost when the machine was
replaced, so we started ``make signoff`` from a fresh clone of main:

.. code-block:: text

   git clone <repository> release && cd release
   make signoff THREADS=12

The clone was taken at 7120764. Later commits that touched only documents,
the bench's port declarations and the own tests were pulled into it while the
partition routed; none of them is an input of a flow stage, so make redid
nothing for them. Twelve threads were pinned for every stage, against 8 for
route-4 and 6 for the ECO rounds of eco-2 and trim-1.

Partition
---------

The partition came out the same as in the stage-by-stage runs, stage for
stage, although the thread count differed:

=====================================  ==========================  ==========================
Item                                   earlier run                 release-3
=====================================  ==========================  ==========================
Global route, slack at SS              +6.964 ps (route-4)         +6.964 ps
Global route overflow                  0                           0
Router violations, passes 1 to 4       9,513, 1,443, 1,071, 148    9,513, 1,443, 1,071, 148
Router passes to 0 violations          26 (route-4)                27 (iterations 0 to 26)
Detailed routing time                  2 h 56 min on 8 threads     2 h 2 min on 12 threads
First ECO round                        94 new or resized cells,    94 new or resized cells,
                                       150 nets (eco-2)            150 nets
ECO router, passes                     2,339, 860, 845, 11, 3, 3,  2,339, 860, 845, 11, 3, 3,
                                       0 (eco-2, 2 h 18 min on 6   0 (1 h 25 min on 12
                                       threads)                    threads)
Second round, slew and capacitance     56 pins on 24 nets          56 pins on 24 nets
                                       (trim-1)
Second round                           80 new or resized cells,    80 new or resized cells,
                                       119 nets (trim-1)           119 nets
Second round router, passes            1,309, 482, 457, 2, 0       1,309, 482, 457, 2, 0
                                       (trim-1, 2 h 20 min on 6    (1 h 26 min on 12
                                       threads)                    threads)
=====================================  ==========================  ==========================

.. code-block:: text

   [INFO FLW-0009] Clock clk slack 6.964
   [INFO DRT-0199]   Number of violations = 9513.
   [INFO DRT-0267] cpu time = 03:11:12, elapsed time = 00:16:53, memory = 9514.21 (MB), peak = 11849.31 (MB)
   [INFO DRT-0199]   Number of violations = 1443.
   [INFO DRT-0267] cpu time = 05:19:40, elapsed time = 00:29:09, memory = 10879.12 (MB), peak = 13914.89 (MB)
   ...
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 20:25:09, elapsed time = 02:01:39, memory = 10800.32 (MB), peak = 13914.89 (MB)
   eco.tcl: 94 new or resized cells
   eco.tcl: 150 nets to route again
   eco: sign-off's extraction, before, functional mode
   worst slack max 8.5
   worst slack min -0.8
   eco: 56 pins or ports over a slew or capacitance limit, on 24 nets
   eco: 80 new or resized cells, 0 flavour swaps in place
   eco: 119 nets to route again

route-4's router log was not kept, so whether its 26 passes were counted
the same way is not known. Synthesis to the clock tree took 20 minutes and
global routing 5. The partition's first ECO round started 2 h 38 min after
the clone, its second round 2 h 13 min later.

Not reached in this run, because the working session ended first: the
second round's flavour step and GDS, the partition's recorded sign-off run,
its views, every stage of the top, the top's recorded run and the own checks. Since make
judges inputs by content, the same command in the same folder goes on from
the stage that was cut off; a new folder starts again from synthesis.
