# Hand-off set for chip integration: the views of both levels, the bump map, the grid
# description, and the IR and timing reports, under build/handoff.

HANDOFF_DIR     := $(abspath $(BUILD))/handoff
HANDOFF_ROWGROUP = $(HANDOFF_DIR)/xbar_rowgroup
HANDOFF_TOP      = $(HANDOFF_DIR)/xbar_top
HANDOFF_BLOCK    = $(HANDOFF_DIR)/block
HANDOFF_CHECKS   = $(HANDOFF_DIR)/readback
HANDOFF_MODES    = func shift capture mbist
HANDOFF_CORNERS  = slow:SS typ:TT fast:FF

# SOURCES
# The sign-off runs that make signoff records give the extraction per corner and the
# timing and IR reports. The top's database and the partition's views come from the
# flow's folders (TOP_FINAL_RESULTS, VIEWS_DIR); the partition's database is the one that its
# views were written from. Each may be pointed at another run.
HANDOFF_ROWGROUP_SIGNOFF ?= $(SIGNOFF_OUT)/xbar_rowgroup
HANDOFF_TOP_SIGNOFF      ?= $(SIGNOFF_OUT)/xbar_top
HANDOFF_ROWGROUP_ODB     ?= $(ROWGROUP_VIEW_RESULTS)/6_final.odb

# Sessions in a work folder of their own, so that the flow's logs stay as they are
HANDOFF_ORFS = $(ORFS_MAKE) WORK_HOME=$(HANDOFF_DIR)/work/$(1) FLOW_VARIANT=handoff NUM_CORES=$(THREADS) \
               MACRO_BUILD=$(MACRO_BUILD) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk)
HANDOFF_TOP_ORFS = $(call HANDOFF_ORFS,xbar_top) VIEWS_DIR=$(HANDOFF_ROWGROUP) \
                   TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB) $(HANDOFF_ROWGROUP)/xbar_rowgroup_TT.lib'
HANDOFF_ROWGROUP_ORFS = $(call HANDOFF_ORFS,xbar_rowgroup) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB)'

# A read-back log passes when it reaches its end marker with no warning or error after its
# start marker, that is, in the hand-off files' own reading
HANDOFF_LOG_CHECK = awk '/^READBACK START/ {on = 1} /^READBACK END/ {on = 0; done = 1} \
                    on && /\[(WARNING|ERROR)/ {bad = 1; print} END {exit !(done && !bad)}'

.PHONY: handoff handoff-rowgroup handoff-top handoff-block handoff-readback-selftest handoff-clean

handoff: handoff-rowgroup handoff-top handoff-block
	@cat $(HANDOFF_CHECKS)/*.ok
	@echo "handoff: $(HANDOFF_DIR)"

# PARTITION
HANDOFF_ROWGROUP_VIEWS = $(addprefix $(HANDOFF_ROWGROUP)/xbar_rowgroup, .gds .lef .v \
                           $(foreach corner,SS TT FF,_$(corner).lib _$(corner).mean_clock_ps _$(corner).spef))
HANDOFF_ROWGROUP_SDC   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ROWGROUP)/xbar_rowgroup_$(mode).sdc)

handoff-rowgroup: $(HANDOFF_CHECKS)/xbar_rowgroup.ok

# Views written from a placed database are no hand-off, and every database must be the
# one that the sign-off run read
$(HANDOFF_ROWGROUP)/SOURCES: FORCE
	grep -qx '.*/6_final' $(VIEWS_DIR)/SOURCE
	python3 flow/handoff/sources.py --level xbar_rowgroup --signoff $(HANDOFF_ROWGROUP_SIGNOFF) \
	  --signed database=$(HANDOFF_ROWGROUP_ODB) --signed gds=$(VIEWS_DIR)/xbar_rowgroup.gds \
	  --file lef=$(VIEWS_DIR)/xbar_rowgroup.lef --file netlist=$(VIEWS_DIR)/xbar_rowgroup.v \
	  $(foreach corner,SS TT FF,--file lib_$(corner)=$(VIEWS_DIR)/xbar_rowgroup_$(corner).lib \
	    --file spef_$(corner)=$(HANDOFF_ROWGROUP_SIGNOFF)/parasitics/$(corner).spef) \
	  --out $@

$(HANDOFF_ROWGROUP_VIEWS) &: $(HANDOFF_ROWGROUP)/SOURCES
	for view in .gds .lef .v _SS.lib _TT.lib _FF.lib _SS.mean_clock_ps _TT.mean_clock_ps _FF.mean_clock_ps; do \
	  cp $(VIEWS_DIR)/xbar_rowgroup$$view $(HANDOFF_ROWGROUP)/ || exit 1; \
	done
	for corner in SS TT FF; do \
	  cp $(HANDOFF_ROWGROUP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_ROWGROUP)/xbar_rowgroup_$$corner.spef || exit 1; \
	done

# The func session also writes the die, which the read-back compares the LEF and GDS with
$(HANDOFF_ROWGROUP)/xbar_rowgroup_%.sdc: $(HANDOFF_ROWGROUP)/SOURCES flow/handoff/mode_sdc.tcl flow/xbar_rowgroup/xbar_rowgroup.sdc
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_ROWGROUP_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/mode_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$* \
	  CORNERS=slow SIGNOFF_MODE=$* HANDOFF_ODB=$(abspath $(HANDOFF_ROWGROUP_ODB)) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_ROWGROUP_SIGNOFF))/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(if $(filter func,$*),HANDOFF_OUTLINE=$(HANDOFF_CHECKS)/xbar_rowgroup.outline) > $(HANDOFF_CHECKS)/xbar_rowgroup_sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECKS)/xbar_rowgroup_sdc_$*.log; exit 1; }

# TOP
HANDOFF_TOP_COPIES = $(addprefix $(HANDOFF_TOP)/xbar_top, .gds .v $(foreach corner,SS TT FF,_$(corner).spef))
HANDOFF_TOP_VIEWS  = $(addprefix $(HANDOFF_TOP)/xbar_top, .lef $(foreach corner,SS TT FF,_$(corner).lib _$(corner).mean_clock_ps))
HANDOFF_TOP_SDC    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/xbar_top_$(mode).sdc)

handoff-top: $(HANDOFF_CHECKS)/xbar_top.ok

# The partition views that the top's sign-off run read are recorded, not required: the top
# may have been routed on an earlier abstract of the same database
$(HANDOFF_TOP)/SOURCES: FORCE
	python3 flow/handoff/sources.py --level xbar_top --signoff $(HANDOFF_TOP_SIGNOFF) \
	  --signed database=$(TOP_FINAL_RESULTS)/6_final.odb --signed gds=$(TOP_FINAL_RESULTS)/6_final.gds \
	  --file netlist=$(TOP_FINAL_RESULTS)/6_final.v \
	  --compare partition_lef=$(VIEWS_DIR)/xbar_rowgroup.lef --compare partition_gds=$(VIEWS_DIR)/xbar_rowgroup.gds \
	  $(foreach corner,SS TT FF,--compare partition_lib_$(corner)=$(VIEWS_DIR)/xbar_rowgroup_$(corner).lib \
	    --file spef_$(corner)=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
	  --out $@

$(HANDOFF_TOP_COPIES) &: $(HANDOFF_TOP)/SOURCES
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF_TOP)/xbar_top.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF_TOP)/xbar_top.v
	for corner in SS TT FF; do \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_TOP)/xbar_top_$$corner.spef || exit 1; \
	done

# One session a corner, as for the partition's views; the partition is read through its
# hand-off views
$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_TOP)/SOURCES $(HANDOFF_ROWGROUP_VIEWS) flow/handoff/top_views.tcl flow/lib/view_sdc.tcl \
                         flow/xbar_top/xbar_top.sdc
	mkdir -p $(HANDOFF_CHECKS)
	for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%:*}; name=$${entry#*:}; \
	  $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/top_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner HANDOFF_ODB=$(abspath $(TOP_FINAL_RESULTS))/6_final.odb \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics/$$name.spef \
	    HANDOFF_LIB=$(HANDOFF_TOP)/xbar_top_$$name.lib HANDOFF_MEAN_CLOCK=$(HANDOFF_TOP)/xbar_top_$$name.mean_clock_ps \
	    $$(test $$corner = slow && echo HANDOFF_LEF=$(HANDOFF_TOP)/xbar_top.lef) > $(HANDOFF_CHECKS)/xbar_top_views_$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECKS)/xbar_top_views_$$name.log; exit 1; }; \
	done

$(HANDOFF_TOP)/xbar_top_%.sdc: $(HANDOFF_TOP)/SOURCES $(HANDOFF_ROWGROUP_VIEWS) flow/handoff/mode_sdc.tcl flow/xbar_top/xbar_top.sdc
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/mode_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$* \
	  CORNERS=slow SIGNOFF_MODE=$* HANDOFF_ODB=$(abspath $(TOP_FINAL_RESULTS))/6_final.odb \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics/SS.spef HANDOFF_SDC=$@ \
	  $(if $(filter func,$*),HANDOFF_OUTLINE=$(HANDOFF_CHECKS)/xbar_top.outline) > $(HANDOFF_CHECKS)/xbar_top_sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECKS)/xbar_top_sdc_$*.log; exit 1; }

# READ-BACK
# Each view once, by the tool that would use it: LEF and Liberty per corner into
# OpenROAD, the netlist with its extraction and every mode's SDC into OpenROAD's timer,
# the GDS into KLayout
$(HANDOFF_CHECKS)/%.ok: $(HANDOFF_DIR)/%/SOURCES flow/handoff/readback_views.tcl flow/handoff/readback_netlist.tcl flow/handoff/readback_gds.py
	@rm -f $@ $@.partial
	for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%:*}; name=$${entry#*:}; \
	  log=$(HANDOFF_CHECKS)/$*_readback_views_$$name.log; \
	  { $(HANDOFF_$(if $(filter xbar_top,$*),TOP,ROWGROUP)_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/readback_views.tcl) \
	      RUN_LOG_NAME_STEM=readback_views_$$corner READBACK_LEF=$(HANDOFF_DIR)/$*/$*.lef \
	      READBACK_LIB=$(HANDOFF_DIR)/$*/$*_$$name.lib READBACK_OUTLINE=$(HANDOFF_CHECKS)/$*.outline > $$log 2>&1 \
	    && $(HANDOFF_LOG_CHECK) $$log; } || { tail -5 $$log; echo "handoff: $* LEF and $$name Liberty fail to read back"; exit 1; }; \
	  grep '^readback:' $$log >> $@.partial; \
	  log=$(HANDOFF_CHECKS)/$*_readback_netlist_$$name.log; \
	  { $(HANDOFF_$(if $(filter xbar_top,$*),TOP,ROWGROUP)_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/readback_netlist.tcl) \
	      RUN_LOG_NAME_STEM=readback_netlist_$$corner CORNERS=$$corner READBACK_NETLIST=$(HANDOFF_DIR)/$*/$*.v \
	      READBACK_SPEF=$(HANDOFF_DIR)/$*/$*_$$name.spef \
	      $(foreach mode,$(HANDOFF_MODES),READBACK_SDC_$(mode)=$(HANDOFF_DIR)/$*/$*_$(mode).sdc) > $$log 2>&1 \
	    && $(HANDOFF_LOG_CHECK) $$log; } || { tail -5 $$log; echo "handoff: $* netlist, $$name SPEF or SDC fail to read back"; exit 1; }; \
	  grep '^readback:' $$log >> $@.partial; \
	done
	$(PYTHON_EXE) flow/handoff/readback_gds.py $(HANDOFF_DIR)/$*/$*.gds --cell $* --outline $(HANDOFF_CHECKS)/$*.outline \
	  $(if $(filter xbar_top,$*),--instances xbar_rowgroup=4 --instances fakeregfile_128x64=32,--instances fakeregfile_128x64=8) \
	  >> $@.partial || { tail -1 $@.partial; exit 1; }
	mv $@.partial $@

$(HANDOFF_CHECKS)/xbar_rowgroup.ok: $(HANDOFF_ROWGROUP_VIEWS) $(HANDOFF_ROWGROUP_SDC)
$(HANDOFF_CHECKS)/xbar_top.ok: $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_SDC) $(HANDOFF_ROWGROUP_VIEWS)

# The read-back must fail on a LEF cut short and on a GDS cut short
handoff-readback-selftest: $(HANDOFF_CHECKS)/xbar_rowgroup.ok
	mkdir -p $(HANDOFF_DIR)/selftest
	head -c 20000 $(HANDOFF_ROWGROUP)/xbar_rowgroup.lef > $(HANDOFF_DIR)/selftest/xbar_rowgroup.lef
	head -c 1000000 $(HANDOFF_ROWGROUP)/xbar_rowgroup.gds > $(HANDOFF_DIR)/selftest/xbar_rowgroup.gds
	! { $(HANDOFF_ROWGROUP_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/readback_views.tcl) RUN_LOG_NAME_STEM=selftest \
	    READBACK_LEF=$(HANDOFF_DIR)/selftest/xbar_rowgroup.lef READBACK_LIB=$(HANDOFF_ROWGROUP)/xbar_rowgroup_SS.lib \
	    READBACK_OUTLINE=$(HANDOFF_CHECKS)/xbar_rowgroup.outline > $(HANDOFF_DIR)/selftest/lef.log 2>&1 \
	  && $(HANDOFF_LOG_CHECK) $(HANDOFF_DIR)/selftest/lef.log; }
	tail -3 $(HANDOFF_DIR)/selftest/lef.log
	! $(PYTHON_EXE) flow/handoff/readback_gds.py $(HANDOFF_DIR)/selftest/xbar_rowgroup.gds --cell xbar_rowgroup \
	    --outline $(HANDOFF_CHECKS)/xbar_rowgroup.outline
	@echo "handoff-readback-selftest: both cut files were refused"

# BLOCK
handoff-block: $(HANDOFF_BLOCK)/bump_map.csv $(HANDOFF_BLOCK)/grid.txt $(HANDOFF_BLOCK)/ir_report.txt \
               $(HANDOFF_BLOCK)/timing/summary.txt

# The bump map's own script, with each bump's rail and centre; without databases it
# writes no feed points. The log names the script's commit, and says when it differs.
$(HANDOFF_BLOCK)/bump_map.csv: flow/power/bump_map.py
	mkdir -p $(@D)
	python3 flow/power/bump_map.py --out $(@D) > $(@D)/bump_map.log || { cat $(@D)/bump_map.log; exit 1; }
	echo "flow/power/bump_map.py at $$(git log -1 --format=%h -- flow/power/bump_map.py)$$(test \
	  "$$(git hash-object flow/power/bump_map.py)" = "$$(git rev-parse HEAD:flow/power/bump_map.py)" \
	  || echo ', with changes not committed')" >> $(@D)/bump_map.log
	cat $(@D)/bump_map.log

$(HANDOFF_BLOCK)/grid.txt: $(HANDOFF_ROWGROUP)/SOURCES $(HANDOFF_TOP)/SOURCES flow/handoff/grid.py
	python3 flow/handoff/grid.py --threads $(THREADS) --level xbar_rowgroup $(HANDOFF_ROWGROUP_ODB) \
	  --level xbar_top $(TOP_FINAL_RESULTS)/6_final.odb --out $@

# As make ir-report, from the IR folders that it reads (IR_ROWGROUP, IR_TOP), whose runs
# must have read the hand-off's databases. A report that closes on FAIL is handed over as
# it stands; one that was not written whole stops the build.
$(HANDOFF_BLOCK)/ir_report.txt: $(HANDOFF_ROWGROUP)/SOURCES $(HANDOFF_TOP)/SOURCES flow/power/ir_report.py FORCE
	@rm -f $@
	python3 flow/handoff/sources.py --level xbar_rowgroup --signoff $(IR_ROWGROUP)/.. \
	  --signed database=$(HANDOFF_ROWGROUP_ODB) --out $(HANDOFF_BLOCK)/ir_SOURCES_xbar_rowgroup
	python3 flow/handoff/sources.py --level xbar_top --signoff $(IR_TOP)/.. \
	  --signed database=$(TOP_FINAL_RESULTS)/6_final.odb --out $(HANDOFF_BLOCK)/ir_SOURCES_xbar_top
	python3 flow/power/ir_report.py --level partition $(IR_ROWGROUP) --level top $(IR_TOP) --out $@ \
	  || test "$$(tail -1 $@)" = FAIL

$(HANDOFF_BLOCK)/timing/summary.txt: $(HANDOFF_ROWGROUP)/SOURCES $(HANDOFF_TOP)/SOURCES flow/handoff/timing_summary.py
	for level in xbar_rowgroup:$(HANDOFF_ROWGROUP_SIGNOFF) xbar_top:$(HANDOFF_TOP_SIGNOFF); do \
	  name=$${level%%:*}; run=$${level#*:}; mkdir -p $(@D)/$$name; \
	  for mode in $(HANDOFF_MODES); do for corner in SS TT FF; do for check in setup hold; do \
	    cp $$run/timing/$$mode/$$corner/$$check.rpt $(@D)/$$name/$${mode}_$${corner}_$$check.rpt || exit 1; \
	  done; done; done; \
	done
	python3 flow/handoff/timing_summary.py --level xbar_rowgroup $(HANDOFF_ROWGROUP_SIGNOFF) \
	  --level xbar_top $(HANDOFF_TOP_SIGNOFF) --out $@

handoff-clean:
	rm -rf $(HANDOFF_DIR)
