Stages kept across a checkout
=============================

make and the ORFS stages compare dates, and a checkout gives every file a new
date. ``flow/lib/content_dates.py`` (called by the Makefile before it reads
its rules) gives each file whose content it has seen before the date it had
then, and ``flow/lib/stage_inputs.mk`` names each stage's configuration and
hook scripts as its inputs (3b163ed).

We checked it on the build of the release run (``make signoff THREADS=6`` in a
clean clone of 3b163ed, build folder kept under /var/cache), once that build
had finished the partition's clock tree. A second, fresh clone of the same
commit was pointed at the same build folder, and ORFS was asked which stages
of the partition's ``cts`` target it would run (``make -n -f
$FLOW_HOME/Makefile ... cts``), first with the clone's own dates and then
after ``make help`` had run the date step:

.. code-block:: text

   before dates restored:
   -- do-yosys -- do-yosys -- do-yosys -- do-1_synth -- do-2_1_floorplan -- do-2_2_floorplan_macro
   -- do-2_3_floorplan_tapcell -- do-2_4_floorplan_pdn -- do-2_floorplan -- do-2_floorplan.sdc
   -- do-3_1_place_gp_skip_io -- do-3_2_place_iop -- do-3_3_place_gp -- do-3_4_place_resized
   -- do-3_5_place_dp -- do-3_place -- do-3_place.sdc -- do-4_1_cts -- do-4_cts
   after:
   (nothing)

With the checkout's dates every stage from synthesis would run again; with
the kept dates none does.

Note that ``make -n`` through the project's Makefile does not show what ORFS
would run, because make executes a recursive call under ``-n`` only where the
recipe names ``$(MAKE)`` itself, and the project calls ORFS through a
variable. ORFS's Makefile has to be asked directly, as above.
