# Top level through global placement, its early sign-off, and the bump map.

TOP_WORK     := $(abspath $(BUILD))/xbar_top
TOP_RESULTS  := $(TOP_WORK)/results/asap7/xbar_top/base
TOP_LOGS     := $(TOP_WORK)/logs/asap7/xbar_top/base
TOP_PLACED   := $(TOP_RESULTS)/3_place.odb
ABSTRACT_DIR := $(TOP_WORK)/abstract
TOP_ORFS      = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/xbar_top/config.mk) \
                WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
                MACRO_BUILD=$(MACRO_BUILD) ABSTRACT_DIR=$(ABSTRACT_DIR) \
                ROWGROUP_HEADER=$(ROWGROUP_HEADER) $(TOP_ARGS)

# The partition's view for the top: its placed database until it is routed (4_cts or
# 6_final when they match the current partition)
ROWGROUP_ABSTRACT_SOURCE ?= 3_place
ROWGROUP_VIEWS := $(ABSTRACT_DIR)/xbar_rowgroup.lef $(ABSTRACT_DIR)/xbar_rowgroup_slow.lib \
                  $(ABSTRACT_DIR)/xbar_rowgroup_typ.lib $(ABSTRACT_DIR)/xbar_rowgroup_fast.lib

.PHONY: rowgroup-abstract synth-top floorplan-top place-top early-top bump-map top-clean top-image \
        ir-report ir-report-selftest

# PARTITION VIEWS
ROWGROUP_SOURCE_ODB := $(ROWGROUP_RESULTS)/$(ROWGROUP_ABSTRACT_SOURCE).odb

$(ROWGROUP_VIEWS) &: $(wildcard $(ROWGROUP_SOURCE_ODB)) flow/xbar_top/abstract.tcl
	test -f $(ROWGROUP_SOURCE_ODB) || $(MAKE) rowgroup-place
	for corner in slow typ fast; do \
	  $(ROWGROUP_ORFS) run RUN_SCRIPT=$(abspath flow/xbar_top/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB)' \
	    ABSTRACT_SOURCE=$(ROWGROUP_ABSTRACT_SOURCE) ABSTRACT_DIR=$(ABSTRACT_DIR) || exit 1; \
	done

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
