# Top level through global placement, its early sign-off, and the bump map.

TOP_WORK     := $(abspath $(BUILD))/xbar_top
TOP_RESULTS  := $(TOP_WORK)/results/asap7/xbar_top/base
TOP_LOGS     := $(TOP_WORK)/logs/asap7/xbar_top/base
TOP_PLACED   := $(TOP_RESULTS)/3_place.odb
# The final database: the ECO's last round (make top-guard, make top-trim, make top-eco) once there is one
TOP_FINAL_VARIANT ?= $(firstword $(foreach variant,guard trim eco,$(if $(wildcard $(TOP_WORK)/results/asap7/xbar_top/$(variant)/6_final.odb),$(variant))) base)
TOP_FINAL_RESULTS  = $(TOP_WORK)/results/asap7/xbar_top/$(TOP_FINAL_VARIANT)
VIEWS_DIR    := $(ROWGROUP_WORK)/views
TOP_ORFS      = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/xbar_top/config.mk) \
                WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
                MACRO_BUILD=$(MACRO_BUILD) VIEWS_DIR=$(VIEWS_DIR) \
                ROWGROUP_HEADER=$(ROWGROUP_HEADER) $(TOP_ARGS)

# The partition's views for the top: its routed database once there is one, its placed
# database before that (CI). VIEWS_DIR/SOURCE names the stage that the views came from.
# They come from the ECO's last round (make rowgroup-trim, make rowgroup-eco) once there is one.
ROWGROUP_VIEW_VARIANT    ?= $(firstword $(foreach variant,trim eco,$(if $(wildcard $(ROWGROUP_WORK)/results/asap7/xbar_rowgroup/$(variant)/6_final.odb),$(variant))) base)
ROWGROUP_VIEW_RESULTS    := $(ROWGROUP_WORK)/results/asap7/xbar_rowgroup/$(ROWGROUP_VIEW_VARIANT)
ROWGROUP_VIEW_ORFS        = $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(ROWGROUP_VIEW_VARIANT),$(ROWGROUP_ORFS))
ROWGROUP_ABSTRACT_SOURCE ?= $(if $(wildcard $(ROWGROUP_VIEW_RESULTS)/6_final.odb),6_final,3_place)
ROWGROUP_VIEWS := $(VIEWS_DIR)/xbar_rowgroup.lef $(VIEWS_DIR)/xbar_rowgroup_SS.lib \
                  $(VIEWS_DIR)/xbar_rowgroup_TT.lib $(VIEWS_DIR)/xbar_rowgroup_FF.lib

.PHONY: rowgroup-abstract rowgroup-views synth-top floorplan-top place-top cts-top grt-top route-top final-top \
        top-route-trial top-from-floorplan top-from-cts top-from-route early-top bump-map top-clean \
        top-image top-final-image cell-mix ir-report ir-report-selftest top-eco top-trim top-guard

# PARTITION VIEWS
# One session a corner: with several loaded, the fast view gets the slow clock-to-output
ROWGROUP_SOURCE_ODB := $(ROWGROUP_VIEW_RESULTS)/$(ROWGROUP_ABSTRACT_SOURCE).odb
ROWGROUP_VIEW_CORNERS = slow:SS typ:TT fast:FF

# The stamp changes, and the views are written again, when another variant or stage is asked for
ROWGROUP_VIEW_STAMP := $(VIEWS_DIR)/WANTED
$(ROWGROUP_VIEW_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(ROWGROUP_VIEW_VARIANT)/$(ROWGROUP_ABSTRACT_SOURCE) | cmp -s - $@ || \
	  echo $(ROWGROUP_VIEW_VARIANT)/$(ROWGROUP_ABSTRACT_SOURCE) > $@

.PHONY: FORCE
FORCE:

$(ROWGROUP_VIEWS) &: $(wildcard $(ROWGROUP_SOURCE_ODB)) $(ROWGROUP_VIEW_STAMP) flow/xbar_top/abstract.tcl flow/xbar_top/view_check_derates.py \
                      flow/lib/view_sdc.tcl flow/xbar_rowgroup/xbar_rowgroup.sdc
	test -f $(ROWGROUP_SOURCE_ODB) || $(MAKE) rowgroup-place
	for entry in $(ROWGROUP_VIEW_CORNERS); do \
	  corner=$${entry%:*}; name=$${entry#*:}; \
	  $(ROWGROUP_VIEW_ORFS) run RUN_SCRIPT=$(abspath flow/xbar_top/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB)' \
	    ABSTRACT_SOURCE=$(ROWGROUP_ABSTRACT_SOURCE) ABSTRACT_LIB=$(VIEWS_DIR)/xbar_rowgroup_$$name.lib \
	    ABSTRACT_MEAN_CLOCK=$(VIEWS_DIR)/xbar_rowgroup_$$name.mean_clock_ps \
	    $$(test $$corner = slow && echo ABSTRACT_LEF=$(VIEWS_DIR)/xbar_rowgroup.lef) || exit 1; \
	done
	echo $(ROWGROUP_VIEW_VARIANT)/$(ROWGROUP_ABSTRACT_SOURCE) > $(VIEWS_DIR)/SOURCE

# The partition's GDS, which the top's GDS merge reads (ADDITIONAL_GDS), so the top's
# final stage asks for it: release-4's top stopped in its merge without it
ROWGROUP_GDS_VIEW := $(VIEWS_DIR)/xbar_rowgroup.gds
$(ROWGROUP_GDS_VIEW): $(ROWGROUP_VIEW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Hand-off set of the routed partition: LEF, Liberty per corner, GDS, netlist, SPEF, SDC
rowgroup-views: $(ROWGROUP_VIEWS) $(ROWGROUP_GDS_VIEW)
	test "$$(cat $(VIEWS_DIR)/SOURCE)" = $(ROWGROUP_VIEW_VARIANT)/6_final
	cp $(ROWGROUP_VIEW_RESULTS)/6_final.v $(VIEWS_DIR)/xbar_rowgroup.v
	cp $(ROWGROUP_VIEW_RESULTS)/6_final.spef $(VIEWS_DIR)/xbar_rowgroup.spef
	cp flow/xbar_rowgroup/xbar_rowgroup.sdc $(VIEWS_DIR)/xbar_rowgroup.sdc

rowgroup-abstract: $(ROWGROUP_VIEWS)

ROWGROUP_HEADER := $(TOP_WORK)/xbar_rowgroup_header.sv
$(ROWGROUP_HEADER): rtl/xbar_rowgroup.sv flow/xbar_top/module_header.py
	@mkdir -p $(@D)
	python3 flow/xbar_top/module_header.py $< xbar_rowgroup $@

# TOP STAGES
synth-top: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER)
	$(TOP_ORFS) synth

floorplan-top: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER)
	$(TOP_ORFS) floorplan

place-top: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER)
	$(TOP_ORFS) place
	@python3 flow/lib/report_stage.py $(TOP_LOGS) 3_

cts-top: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER)
	$(TOP_ORFS) cts
	@python3 flow/lib/report_stage.py $(TOP_LOGS) 4_

# Global routing alone, to judge a run before detailed routing
grt-top: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER)
	$(TOP_ORFS) grt

route-top: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER)
	$(TOP_ORFS) route
	@python3 flow/lib/report_stage.py $(TOP_LOGS) 5_

final-top: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER) $(ROWGROUP_GDS_VIEW)
	$(call orfs_final,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_LOGS))
	@python3 flow/lib/report_stage.py $(TOP_LOGS) 6_

# From the saved floorplan on, when only the partition's views changed: synthesis and
# the floorplan read the views as a black box and its pins
top-from-floorplan: $(ROWGROUP_VIEWS) $(ROWGROUP_GDS_VIEW)
	test -f $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place do-cts do-route do-finish do-gds

# From the saved clock tree on: routing, the final report and the GDS
top-from-cts: $(ROWGROUP_GDS_VIEW)
	test -f $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-route do-finish do-gds
	@python3 flow/lib/report_stage.py $(TOP_LOGS) 5_
	@python3 flow/lib/report_stage.py $(TOP_LOGS) 6_

# From the routed database on: fill, the final report and the GDS. Called by its
# do- steps, because the flow's own targets rebuild everything from synthesis once
# the partition's views are newer than the top's netlist.
top-from-route: $(ROWGROUP_GDS_VIEW)
	test -f $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish do-gds
	@python3 flow/lib/report_stage.py $(TOP_LOGS) 6_

# ECO ON THE ROUTED TOP
# flow/lib/eco_targeted.tcl mends what sign-off's extraction of the base variant shows
# (setup by cell flavour, hold, and the nets over the slew and capacitance limits) and
# writes the eco variant's 6_1_fill.odb; the final report and the GDS then run in that
# variant, which sign-off reads.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/eco
TOP_ECO_ORFS     = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_ORFS))
# Sign-off's extraction of the base variant, one SPEF a corner (make signoff writes it there)
TOP_ECO_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT))/xbar_top-base/parasitics
# Every ECO session loads the three corners, with the partition's typical view
TOP_ECO_CORNERS   = CORNERS='slow typ fast' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB) $(VIEWS_DIR)/xbar_rowgroup_TT.lib'
# Buffers along long routes are BUFx6f SLVT in both rounds, since a round does not time
# them again: release-8's second round and release-9's first put BUFx4 LVT chains on
# fabric_ready's net towards the credit outputs (-27.2 ps at sign-off in top-rec-8a,
# -56.3 ps at in0_pkt_credit[1] on release-9's first round, about 50 ps a buffer)
TOP_ECO_ARGS      = ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L ECO_CLOCK_PATH_SLEW_PS=80 ECO_SETUP_MARGIN_PS=12 ECO_HOLD_MARGIN_PS=3 ECO_SLEW_MARGIN=50 ECO_CAP_MARGIN=30 ECO_MAX_WIRE_UM=40 \
                    ECO_ROUTE_STEP_UM=50 ECO_ROUTE_BUFFER=BUFx6f_ASAP7_75t_SL ECO_REROUTE_ALL=1

# The rounds are file targets, so that make signoff taken up again redoes only a round
# whose database, extraction, views or scripts changed
TOP_ECO_SCRIPTS := flow/lib/odb_procs.tcl flow/lib/eco_procs.tcl flow/lib/eco_targeted.tcl flow/lib/eco_flavour.tcl \
                   flow/lib/route_paths.py flow/xbar_top/xbar_top.sdc
TOP_ECO_STAMP   := $(TOP_WORK)/eco_args/eco
$(eval $(call eco_args_stamp,$(TOP_ECO_STAMP),$(TOP_ECO_ARGS)))

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_final.gds: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER) $(ROWGROUP_GDS_VIEW) $(TOP_RESULTS)/6_final.gds \
                                $(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_ECO_SCRIPTS) $(TOP_ECO_STAMP)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_input.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/eco_input.sdc
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/eco_input.def
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_targeted.tcl) RUN_LOG_NAME_STEM=6_eco \
	  $(TOP_ECO_CORNERS) \
	  ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR) $(TOP_ECO_ARGS)
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_flavour.tcl) RUN_LOG_NAME_STEM=6_eco_flavour \
	  $(TOP_ECO_CORNERS)
	$(TOP_ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The ECO's second round on the eco variant, from sign-off's extraction of it, writes
# the trim variant. Its new buffers take the prefix trim, so no name of the first round
# is made again. On release-8's extraction BUFx6f SLVT route buffers in place of its three
# BUFx4 LVT on the 184 um net from fabric_ready took 67 ps off the path (BUFx4 SLVT 26 ps).
TOP_TRIM_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/trim
TOP_TRIM_ORFS     = $(subst FLOW_VARIANT=base,FLOW_VARIANT=trim,$(TOP_ORFS))
TOP_TRIM_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT))/xbar_top-eco/parasitics
TOP_TRIM_ARGS     = $(TOP_ECO_ARGS) ECO_NAME_PREFIX=trim
TOP_TRIM_STAMP   := $(TOP_WORK)/eco_args/trim
$(eval $(call eco_args_stamp,$(TOP_TRIM_STAMP),$(TOP_TRIM_ARGS)))

top-trim: $(TOP_TRIM_RESULTS)/6_final.gds

$(TOP_TRIM_RESULTS)/6_final.gds: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER) $(ROWGROUP_GDS_VIEW) $(TOP_ECO_RESULTS)/6_final.gds \
                                 $(TOP_TRIM_SPEF_DIR)/SS.spef $(TOP_ECO_SCRIPTS) $(TOP_TRIM_STAMP)
	mkdir -p $(TOP_TRIM_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_TRIM_RESULTS)/eco_input.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_TRIM_RESULTS)/eco_input.sdc
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_TRIM_RESULTS)/eco_input.def
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_TRIM_RESULTS)/5_route.sdc
	$(TOP_TRIM_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_targeted.tcl) RUN_LOG_NAME_STEM=6_eco \
	  $(TOP_ECO_CORNERS) \
	  ECO_SPEF_DIR=$(TOP_TRIM_SPEF_DIR) $(TOP_TRIM_ARGS)
	$(TOP_TRIM_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_flavour.tcl) RUN_LOG_NAME_STEM=6_eco_flavour \
	  $(TOP_ECO_CORNERS)
	$(TOP_TRIM_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# THIRD ROUND: SLEW GUARD BAND
# Each of the first two rounds routes every signal net again, and release-11's second
# round, which had mended the two pins over the limit in its input, left two others at
# 204.3 and 200.6 ps (place12760/A behind u_rowgroup1/scan_out[9], and
# u_rowgroup1/scan_in[11] on a 37 fF route from a BUFx12f SLVT), where its input had
# had them under it. The third round, on sign-off's extraction of the trim variant,
# repairs every pin within ECO_SLEW_GUARD_PS of the 200 ps limit as well (eco_guard.sdc
# lowers the limit in its own sessions only), and routes only the nets that it touches
# again, so that no other net moves. It writes the guard variant, which sign-off reads.
# Since every other net keeps its wires, its detailed routing can stop with DRT-1231 (a
# pin without access point) on a net that it did not touch; the round then starts again
# with that net's wires removed from its input (flow/lib/eco_access_retry.sh,
# flow/lib/eco_unroute.tcl), up to TOP_GUARD_STARTS starts in all. The first two rounds
# route every net again, so no pin keeps an old wire there.
TOP_GUARD_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/guard
TOP_GUARD_ORFS     = $(subst FLOW_VARIANT=base,FLOW_VARIANT=guard,$(TOP_ORFS))
TOP_GUARD_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT))/xbar_top-trim/parasitics
TOP_GUARD_SDC     := flow/xbar_top/eco_guard.sdc
TOP_GUARD_ARGS     = $(filter-out ECO_REROUTE_ALL=%,$(TOP_ECO_ARGS)) ECO_NAME_PREFIX=guard ECO_SLEW_GUARD_PS=10
TOP_GUARD_STAMP   := $(TOP_WORK)/eco_args/guard
TOP_GUARD_STARTS  := 4
TOP_GUARD_SCRIPTS := $(TOP_ECO_SCRIPTS) flow/lib/eco_access_retry.sh flow/lib/eco_unroute.tcl
$(eval $(call eco_args_stamp,$(TOP_GUARD_STAMP),$(TOP_GUARD_ARGS)))

top-guard: $(TOP_GUARD_RESULTS)/6_final.gds

$(TOP_GUARD_RESULTS)/6_final.gds: $(MACRO_LIB) $(ROWGROUP_VIEWS) $(ROWGROUP_HEADER) $(ROWGROUP_GDS_VIEW) $(TOP_TRIM_RESULTS)/6_final.gds \
                                  $(TOP_GUARD_SPEF_DIR)/SS.spef $(TOP_GUARD_SCRIPTS) $(TOP_GUARD_SDC) $(TOP_GUARD_STAMP)
	mkdir -p $(TOP_GUARD_RESULTS)
	cp $(TOP_TRIM_RESULTS)/6_final.odb $(TOP_GUARD_RESULTS)/eco_input.odb
	cp $(TOP_TRIM_RESULTS)/6_final.sdc $(TOP_GUARD_RESULTS)/eco_input.sdc
	cp $(TOP_TRIM_RESULTS)/6_final.def $(TOP_GUARD_RESULTS)/eco_input.def
	cp $(TOP_TRIM_RESULTS)/5_route.sdc $(TOP_GUARD_RESULTS)/5_route.sdc
	flow/lib/eco_access_retry.sh $(TOP_WORK)/logs/asap7/xbar_top/guard/6_eco.log $(TOP_GUARD_RESULTS)/eco_input.odb \
	    $(TOP_GUARD_RESULTS)/eco_access_pins.txt $(TOP_GUARD_STARTS) -- \
	  $(TOP_GUARD_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_targeted.tcl) RUN_LOG_NAME_STEM=6_eco \
	  $(TOP_ECO_CORNERS) FLOW_SDC=$(abspath $(TOP_GUARD_SDC)) \
	  ECO_SPEF_DIR=$(TOP_GUARD_SPEF_DIR) $(TOP_GUARD_ARGS)
	$(TOP_GUARD_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_flavour.tcl) RUN_LOG_NAME_STEM=6_eco_flavour \
	  $(TOP_ECO_CORNERS) FLOW_SDC=$(abspath $(TOP_GUARD_SDC)) $(TOP_GUARD_ARGS)
	$(TOP_GUARD_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The top's own flow, which reads the partition's views from synthesis on: new views
# send it back there (before, only the ECO rounds that name the views were redone, on a
# top built with the old ones)
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds &: $(ROWGROUP_VIEWS) $(ROWGROUP_GDS_VIEW)
	$(MAKE) --no-print-directory final-top

# Sign-off's extraction of a variant, one SPEF a corner, which the next round repairs on
$(abspath $(SIGNOFF_OUT))/xbar_top-%/parasitics/SS.spef: $(TOP_WORK)/results/asap7/xbar_top/%/6_final.gds
	signoff run signoff/xbar_top.toml -D variant=$* --only parasitics -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/xbar_top-$*

# Global routing of the placed top, before the clock tree
top-route-trial: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/route_trial.tcl) RUN_LOG_NAME_STEM=route_trial \
	  TRIAL_ODB=$(TOP_PLACED) TRIAL_REPORT=$(TOP_WORK)/reports/asap7/xbar_top/base/route_trial_congestion.rpt

top-clean:
	rm -rf $(TOP_WORK)

# EARLY SIGN-OFF
early-top: place-top
	signoff run signoff/xbar_top.toml --early $(TOP_PLACED) --out $(BUILD)/signoff-early-top

# BUMP MAP AND FEED POINTS
# The feed points come from each level's grid, so the sign-off files follow the databases
bump-map:
	python3 flow/power/bump_map.py --out $(BUILD)/power \
	  $(if $(wildcard $(ROWGROUP_RESULTS)/2_floorplan.odb),--partition-odb $(ROWGROUP_RESULTS)/2_floorplan.odb) \
	  $(if $(wildcard $(TOP_RESULTS)/2_floorplan.odb),--top-odb $(TOP_RESULTS)/2_floorplan.odb)


# LAYOUT PICTURE
TOP_IMAGE := runs/xbar_top_placed.png
top-image: place-top
	IMAGE_ODB=$(TOP_PLACED) IMAGE_PNG=$(TOP_IMAGE) IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(THREADS) flow/lib/save_image.tcl

top-final-image:
	IMAGE_ODB=$(TOP_FINAL_RESULTS)/6_final.odb IMAGE_PNG=runs/xbar_top_routed.png IMAGE_WIDTH=700 IMAGE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(THREADS) flow/lib/save_image.tcl

# CELL MIX
# Threshold-voltage shares and hold buffers of both levels' final netlists
cell-mix:
	python3 flow/checks/cell_mix.py $(ROWGROUP_VIEW_RESULTS)/6_final.v
	python3 flow/checks/cell_mix.py $(TOP_FINAL_RESULTS)/6_final.v

# IR REPORT
# Both levels at 1.25 times the power of their sign-off runs
IR_ROWGROUP ?= $(BUILD)/signoff/xbar_rowgroup/ir
IR_TOP      ?= $(BUILD)/signoff/xbar_top/ir
ir-report:
	python3 flow/power/ir_report.py --level partition $(IR_ROWGROUP) --level top $(IR_TOP) \
	  --out $(BUILD)/power/ir_report.txt

# The report must pass on a clean case and fail on a row it cannot read
ir-report-selftest:
	python3 flow/power/ir_report.py --level partition tests/cases/ir_report/good --level top tests/cases/ir_report/good
	! python3 flow/power/ir_report.py --level partition tests/cases/ir_report/bad --level top tests/cases/ir_report/good

# IR BY REGION
# The top's bands south and north of its outer pad rows, against the rest of its region
.PHONY: ir-regions ir-regions-selftest
IR_TOP_RUN ?= top-rec
ir-regions:
	python3 flow/power/ir_regions.py $(IR_TOP) --run $(IR_TOP_RUN) --out $(BUILD)/power/ir_regions.txt

ir-regions-selftest:
	python3 flow/power/ir_regions.py tests/cases/ir_regions/good --run good
	! python3 flow/power/ir_regions.py tests/cases/ir_regions/bad --run bad
	python3 flow/power/ir_regions.py tests/cases/ir_regions/bad --run bad | grep -q "line 6 is not a voltage row"

# IR WITH THE PARTITIONS' CURRENT SPREAD
# The top's grid solved twice, each partition's current at one node and spread over its M8 pins
IR_SPREAD_ODB    ?= $(TOP_FINAL_RESULTS)/6_final.odb
IR_SPREAD_SPEF   ?= $(TOP_FINAL_RESULTS)/6_final.spef
IR_SPREAD_SDC    ?= $(TOP_FINAL_RESULTS)/6_final.sdc
IR_SPREAD_REPORT ?= $(BUILD)/signoff/xbar_rowgroup/report.json
IR_SPREAD_OUT    ?= $(BUILD)/power/ir_spread
IR_SPREAD_RUN    ?= ir-spread
IR_SPREAD_RECORDED_RUN ?= top-rec
.PHONY: ir-spread ir-spread-selftest
ir-spread:
	python3 flow/power/bump_map.py --out $(IR_SPREAD_OUT) > /dev/null
	python3 flow/power/ir_spread.py --odb $(IR_SPREAD_ODB) --spef $(IR_SPREAD_SPEF) --sdc $(IR_SPREAD_SDC) \
	  --bump-map $(IR_SPREAD_OUT)/bump_map.csv --partition-report $(IR_SPREAD_REPORT) \
	  --recorded $(IR_TOP) --recorded-run $(IR_SPREAD_RECORDED_RUN) --run $(IR_SPREAD_RUN) --out $(IR_SPREAD_OUT)

# A partition report without its power must stop the run before any solve
ir-spread-selftest:
	! python3 flow/power/ir_spread.py --odb none --spef none --sdc none --bump-map none \
	  --partition-report tests/cases/ir_spread/report.json --run selftest --out none
	python3 flow/power/ir_spread.py --odb none --spef none --sdc none --bump-map none \
	  --partition-report tests/cases/ir_spread/report.json --run selftest --out none | grep -q "no power_mw figure"
