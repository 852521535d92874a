# ORFS runs of the row-group partition, its CI checks and its early sign-off.

# ORFS stages are not safe to run side by side, whatever -j the caller gave
ORFS_MAKE     = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile

# ORFS's GDS merge waits on a phony prerequisite (check-klayout), so its finish target
# merges the GDS again on every call, and every ECO round, extraction and recorded run
# after it would be redone on the next make signoff. The final stage is asked for by
# its files instead, and the GDS is merged only when it is missing or older than the
# final DEF. $(call orfs_final,<ORFS make>,<results folder>,<logs folder>)
orfs_final = $(1) $(3)/6_report.log $(2)/6_final.v $(2)/6_final.sdc && \
  if [ -f $(2)/6_final.gds ] && [ ! $(2)/6_final.def -nt $(2)/6_final.gds ]; then \
    echo "$(2)/6_final.gds is up to date"; else $(1) do-gds; fi

MACRO_BUILD  := $(abspath $(BUILD))/lib
MACRO_LIB    := $(MACRO_BUILD)/fakeregfile_128x64.lib

ROWGROUP_WORK    := $(abspath $(BUILD))/xbar_rowgroup
ROWGROUP_RESULTS := $(ROWGROUP_WORK)/results/asap7/xbar_rowgroup/base
ROWGROUP_LOGS    := $(ROWGROUP_WORK)/logs/asap7/xbar_rowgroup/base
ROWGROUP_REPORTS := $(ROWGROUP_WORK)/reports/asap7/xbar_rowgroup/base
ROWGROUP_PLACED  := $(ROWGROUP_RESULTS)/3_place.odb
ROWGROUP_ORFS     = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/xbar_rowgroup/config.mk) \
                    WORK_HOME=$(ROWGROUP_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
                    MACRO_BUILD=$(MACRO_BUILD) $(ROWGROUP_ARGS)

# A run may build the RTL of one commit, so that its record names exactly what was built
ROWGROUP_INPUTS := $(MACRO_LIB)
ifneq ($(ROWGROUP_RTL_COMMIT),)
ROWGROUP_RTL_SNAPSHOT := $(ROWGROUP_WORK)/rtl_$(ROWGROUP_RTL_COMMIT)
ROWGROUP_ORFS += ROWGROUP_RTL_DIR=$(ROWGROUP_RTL_SNAPSHOT)
ROWGROUP_INPUTS += $(ROWGROUP_RTL_SNAPSHOT)/.extracted

$(ROWGROUP_RTL_SNAPSHOT)/.extracted:
	mkdir -p $(@D)
	git archive $(ROWGROUP_RTL_COMMIT) rtl | tar -x --strip-components=1 -C $(@D)
	touch $@
endif

.PHONY: rowgroup-synth rowgroup-floorplan rowgroup-place rowgroup-cts rowgroup-route rowgroup-final rowgroup-eco rowgroup-trim rowgroup-clean \
        rowgroup-place-checks rowgroup-floorplan-check ci-place ci-check-selftest early-rowgroup

# MACRO VIEWS
$(MACRO_LIB): flow/lib/liberty_without_clock_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
	@mkdir -p $(@D)
	python3 $< $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

# PARTITION STAGES
rowgroup-synth: $(ROWGROUP_INPUTS)
	$(ROWGROUP_ORFS) synth

rowgroup-floorplan: $(ROWGROUP_INPUTS)
	$(ROWGROUP_ORFS) floorplan

rowgroup-place: $(ROWGROUP_INPUTS)
	$(ROWGROUP_ORFS) place
	@python3 flow/lib/report_stage.py $(ROWGROUP_LOGS) 3_

rowgroup-cts: $(ROWGROUP_INPUTS)
	$(ROWGROUP_ORFS) cts
	@python3 flow/lib/report_stage.py $(ROWGROUP_LOGS) 4_

rowgroup-route: $(ROWGROUP_INPUTS)
	$(ROWGROUP_ORFS) route
	@python3 flow/lib/report_stage.py $(ROWGROUP_LOGS) 5_

rowgroup-final: $(ROWGROUP_INPUTS)
	$(call orfs_final,$(ROWGROUP_ORFS),$(ROWGROUP_RESULTS),$(ROWGROUP_LOGS))
	@python3 flow/lib/report_stage.py $(ROWGROUP_LOGS) 6_

# ECO ROUND ARGUMENTS
# Each round's arguments stand in a stamp file that is written only when they change, and
# the round names it, so that new arguments redo the round in a kept build folder (they
# were no make input before: a changed round had to be deleted by hand).
# $(eval $(call eco_args_stamp,<stamp file>,<arguments>))
define eco_args_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@echo '$(strip $(2))' | cmp -s - $$@ || echo '$(strip $(2))' > $$@
endef

# ECO ON THE ROUTED PARTITION
# flow/xbar_rowgroup/eco.tcl mends sign-off's slew and clock misses on the base variant's
# routed database and writes the eco variant's 6_1_fill.odb; the final report and the
# GDS then run in that variant, which sign-off and the views read.
ROWGROUP_ECO_RESULTS := $(ROWGROUP_WORK)/results/asap7/xbar_rowgroup/eco
ROWGROUP_ECO_ORFS     = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ROWGROUP_ORFS))
# Sign-off's extraction of the base variant, one SPEF a corner (make signoff writes it there)
ROWGROUP_ECO_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT))/xbar_rowgroup-base/parasitics
# Every ECO session loads the three corners
ROWGROUP_ECO_CORNERS  = CORNERS='slow typ fast' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB)'
# Both rounds route every signal net again (ECO_REROUTE_ALL): the incremental router
# stopped on an untouched pin with DRT-1231 (release-7), as the top's did in release-4.
# The second round then repairs hold too, as the top's does, since its routes are new:
# with a 3 ps margin it read +3.2 ps before its reroute and -0.3 ps at FF after it
# (release-7), so its margin is 8 ps.
ROWGROUP_ECO_ARGS     = ECO_CLOCK_SLEW_PS=55 ECO_CLOCK_PATH_SLEW_PS=80 ECO_PORT_SKEW_PS=45 ECO_SLEW_MARGIN=25 ECO_CAP_MARGIN=20 ECO_HOLD_MARGIN_PS=5 \
                        ECO_REROUTE_ALL=1 ECO_PORT_DELAY_BUFFER=BUFx2_ASAP7_75t_L

# The rounds are file targets, so that make signoff taken up again redoes only a round
# whose database, extraction or scripts changed
ROWGROUP_ECO_SCRIPTS  := flow/lib/odb_procs.tcl flow/lib/eco_procs.tcl flow/xbar_rowgroup/eco.tcl flow/xbar_rowgroup/xbar_rowgroup.sdc
ROWGROUP_ECO_STAMP    := $(ROWGROUP_WORK)/eco_args/eco
$(eval $(call eco_args_stamp,$(ROWGROUP_ECO_STAMP),$(ROWGROUP_ECO_ARGS)))

rowgroup-eco: $(ROWGROUP_ECO_RESULTS)/6_final.gds

$(ROWGROUP_ECO_RESULTS)/6_final.gds: $(ROWGROUP_INPUTS) $(ROWGROUP_RESULTS)/6_final.gds $(ROWGROUP_ECO_SPEF_DIR)/SS.spef \
                                     $(ROWGROUP_ECO_SCRIPTS) $(ROWGROUP_ECO_STAMP)
	mkdir -p $(ROWGROUP_ECO_RESULTS)
	cp $(ROWGROUP_RESULTS)/6_final.odb $(ROWGROUP_ECO_RESULTS)/eco_input.odb
	cp $(ROWGROUP_RESULTS)/6_final.sdc $(ROWGROUP_ECO_RESULTS)/eco_input.sdc
	cp $(ROWGROUP_RESULTS)/5_route.sdc $(ROWGROUP_ECO_RESULTS)/5_route.sdc
	$(ROWGROUP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/xbar_rowgroup/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  $(ROWGROUP_ECO_CORNERS) \
	  ECO_SPEF_DIR=$(ROWGROUP_ECO_SPEF_DIR) $(ROWGROUP_ECO_ARGS)
	$(ROWGROUP_ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# SECOND ROUND: TARGETED
# flow/lib/eco_targeted.tcl repairs the nets that sign-off's extraction of the eco
# variant still puts over the slew and capacitance limits, and nothing else, into the
# trim variant, which sign-off and the views read once it exists.
ROWGROUP_TRIM_RESULTS := $(ROWGROUP_WORK)/results/asap7/xbar_rowgroup/trim
ROWGROUP_TRIM_ORFS     = $(subst FLOW_VARIANT=base,FLOW_VARIANT=trim,$(ROWGROUP_ORFS))
ROWGROUP_TRIM_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT))/xbar_rowgroup-eco/parasitics
ROWGROUP_TRIM_SCRIPTS  = flow/lib/odb_procs.tcl flow/lib/eco_procs.tcl flow/lib/eco_targeted.tcl flow/lib/eco_flavour.tcl \
                         flow/lib/route_paths.py flow/xbar_rowgroup/xbar_rowgroup.sdc
ROWGROUP_TRIM_ARGS     = ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L ECO_CLOCK_PATH_SLEW_PS=80 ECO_SLEW_MARGIN=60 ECO_CAP_MARGIN=40 ECO_MAX_WIRE_UM=25 \
                         ECO_HOLD_MARGIN_PS=8 ECO_REROUTE_ALL=1
ROWGROUP_TRIM_STAMP    := $(ROWGROUP_WORK)/eco_args/trim
$(eval $(call eco_args_stamp,$(ROWGROUP_TRIM_STAMP),$(ROWGROUP_TRIM_ARGS)))

rowgroup-trim: $(ROWGROUP_TRIM_RESULTS)/6_final.gds

$(ROWGROUP_TRIM_RESULTS)/6_final.gds: $(ROWGROUP_INPUTS) $(ROWGROUP_ECO_RESULTS)/6_final.gds $(ROWGROUP_TRIM_SPEF_DIR)/SS.spef \
                                      $(ROWGROUP_TRIM_SCRIPTS) $(ROWGROUP_TRIM_STAMP)
	mkdir -p $(ROWGROUP_TRIM_RESULTS)
	cp $(ROWGROUP_ECO_RESULTS)/6_final.odb $(ROWGROUP_TRIM_RESULTS)/eco_input.odb
	cp $(ROWGROUP_ECO_RESULTS)/6_final.sdc $(ROWGROUP_TRIM_RESULTS)/eco_input.sdc
	cp $(ROWGROUP_ECO_RESULTS)/5_route.sdc $(ROWGROUP_TRIM_RESULTS)/5_route.sdc
	$(ROWGROUP_TRIM_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_targeted.tcl) RUN_LOG_NAME_STEM=6_eco \
	  $(ROWGROUP_ECO_CORNERS) \
	  ECO_SPEF_DIR=$(ROWGROUP_TRIM_SPEF_DIR) $(ROWGROUP_TRIM_ARGS)
	$(ROWGROUP_TRIM_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_flavour.tcl) RUN_LOG_NAME_STEM=6_eco_flavour \
	  $(ROWGROUP_ECO_CORNERS)
	$(ROWGROUP_TRIM_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(ROWGROUP_RESULTS)/6_final.odb $(ROWGROUP_RESULTS)/6_final.gds &:
	$(MAKE) --no-print-directory rowgroup-final

# Sign-off's extraction of a variant, one SPEF a corner, which the next round repairs on
$(abspath $(SIGNOFF_OUT))/xbar_rowgroup-%/parasitics/SS.spef: $(ROWGROUP_WORK)/results/asap7/xbar_rowgroup/%/6_final.gds
	signoff run signoff/xbar_rowgroup.toml -D variant=$* --only parasitics -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/xbar_rowgroup-$*

rowgroup-clean:
	rm -rf $(ROWGROUP_WORK)

# CHECKS ON THE PLACED PARTITION
ROWGROUP_MODES = flow func shift capture mbist

rowgroup-place-checks: rowgroup-place
	for mode in $(ROWGROUP_MODES); do \
	  $(ROWGROUP_ORFS) run RUN_SCRIPT=$(abspath flow/checks/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks_$$mode \
	    CHECK_ODB=$(ROWGROUP_PLACED) CHECK_SDC=$(abspath flow/xbar_rowgroup/xbar_rowgroup.sdc) CHECK_MODE=$$mode || exit 1; \
	done

rowgroup-floorplan-check: rowgroup-place
	$(ROWGROUP_ORFS) run RUN_SCRIPT=$(abspath flow/checks/floorplan_check.tcl) \
	  RUN_LOG_NAME_STEM=floorplan_check CHECK_ODB=$(ROWGROUP_PLACED) \
	  CHECK_START_ODB=$(ROWGROUP_RESULTS)/2_1_floorplan.odb CHECK_LEVEL=partition

ci-place: rowgroup-place-checks rowgroup-floorplan-check
	@echo "ci-place: the placed partition passed its checks"

# The check must fail on each of these bad inputs
ci-check-selftest: rowgroup-place
	bash flow/checks/selftest.sh "$(ROWGROUP_ORFS)" $(ROWGROUP_PLACED) $(ROWGROUP_RESULTS)/2_1_floorplan.odb \
	  $(ROWGROUP_WORK)/selftest

# EARLY SIGN-OFF
early-rowgroup: rowgroup-place
	signoff run signoff/xbar_rowgroup.toml --early $(ROWGROUP_PLACED) --out $(BUILD)/signoff-early-rowgroup

# TRIAL SYNTHESES
# Cell counts at other descriptor FIFO depths, the RTL unchanged (the parameter is set at elaboration)
ROWGROUP_TRIAL_ENTRIES ?= 4 8 12

.PHONY: rowgroup-trials
rowgroup-trials: $(ROWGROUP_INPUTS)
	for entries in $(ROWGROUP_TRIAL_ENTRIES); do \
	  $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/xbar_rowgroup/config.mk) WORK_HOME=$(ROWGROUP_WORK)/trial_$$entries \
	    $(if $(ROWGROUP_RTL_SNAPSHOT),ROWGROUP_RTL_DIR=$(ROWGROUP_RTL_SNAPSHOT)) \
	    FLOW_VARIANT=base NUM_CORES=$(THREADS) MACRO_BUILD=$(MACRO_BUILD) VERILOG_TOP_PARAMS="DESC_ENTRIES $$entries" \
	    $(ROWGROUP_WORK)/trial_$$entries/results/asap7/xbar_rowgroup/base/1_2_yosys.v || exit 1; \
	  grep -E "cells$$|DFF|Chip area" $(ROWGROUP_WORK)/trial_$$entries/reports/asap7/xbar_rowgroup/base/synth_stat.txt \
	    | sed "s/^/DESC_ENTRIES=$$entries: /"; \
	done

# RUN RECORDS
# Layout picture and the worst setup paths of the placed partition
ROWGROUP_IMAGE := runs/xbar_rowgroup_placed.png

.PHONY: rowgroup-image rowgroup-final-image rowgroup-paths rowgroup-route-trial
rowgroup-image: rowgroup-place
	IMAGE_ODB=$(ROWGROUP_PLACED) IMAGE_PNG=$(ROWGROUP_IMAGE) IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(THREADS) flow/lib/save_image.tcl

# Global routing of the placed partition, before the clock tree
rowgroup-route-trial: rowgroup-place
	$(ROWGROUP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/route_trial.tcl) RUN_LOG_NAME_STEM=route_trial \
	  TRIAL_ODB=$(ROWGROUP_PLACED) TRIAL_REPORT=$(ROWGROUP_REPORTS)/route_trial_congestion.rpt

rowgroup-final-image:
	IMAGE_ODB=$(ROWGROUP_VIEW_RESULTS)/6_final.odb IMAGE_PNG=runs/xbar_rowgroup_routed.png IMAGE_WIDTH=900 IMAGE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(THREADS) flow/lib/save_image.tcl

rowgroup-paths: rowgroup-place
	$(ROWGROUP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/worst_paths.tcl) RUN_LOG_NAME_STEM=worst_paths \
	  PATHS_ODB=$(ROWGROUP_PLACED) PATHS_SDC=$(abspath flow/xbar_rowgroup/xbar_rowgroup.sdc) PATHS_COUNT=20
