# STAGE INPUTS
# ORFS names the RTL, the SDC, the libraries and a few hooks as a stage's inputs, but
# not the configuration or the hook scripts below. These rules add them, so that a
# change of their content redoes the stage that reads them, and every stage after it.
STAGE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(DESIGN_CONFIG) $(FLOW_LIB_DIR)/clock_and_scan.mk \
                                               $(FLOW_LIB_DIR)/stage_inputs.mk
$(STAGE_RESULTS)/2_1_floorplan.odb: $(LAYER_PARASITICS_FILE) $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(SCAN_DIR)/scan_procs.tcl $(FLOW_LIB_DIR)/odb_procs.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CLOCK_TRUNK_TCL) $(SCAN_REORDER_TCL) $(STAGE_CTS_INPUTS) \
                              $(FLOW_LIB_DIR)/macro_clock_gates.tcl $(SCAN_DIR)/scan_procs.tcl $(FLOW_LIB_DIR)/odb_procs.tcl
