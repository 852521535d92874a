# Scan chains and clock tree settings that both levels share; each level's config.mk
# includes this after its placement settings.

# SCAN CHAINS
export POST_GLOBAL_PLACE_TCL  = $(SCAN_DIR)/stitch.tcl
export SCAN_CHAINS            = 12
export SCAN_CHAIN_LIMIT       = 500
export SCAN_SYNC_FIRST_STAGE  = *first_stage*
export SCAN_PORT_BUFFER       = BUFx2_ASAP7_75t_L

# CLOCK TREE
# The register files' clock gates hang on the register tree ahead of their pin
# registers, and timing is repaired against the built tree.
export PRE_CTS_TCL            = $(FLOW_LIB_DIR)/macro_clock_gates.tcl
export POST_CTS_TCL           = $(FLOW_LIB_DIR)/clock_eco.tcl
export FLOW_SDC               = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# A level may set other buffers after this file: CTS_ARGS reads both when it is exported.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF           = BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf $(CTS_ROOT_BUF) \
                                -buf_list {$(CTS_BUF_LIST)}
export MACRO_CLOCK_LEAD_PS    = 50
# The register files' gates drive the macro's clock pin and its wire, about 39 fF: an
# ICGx4 RVT reached 143 ps of slew there at SS, over the SDC's 90 ps clock-path limit;
# the ICGx8DC SLVT gives about 52 ps at that load (its Liberty table at SS).
export MACRO_CLOCK_GATE       = ICGx8DC_ASAP7_75t_SL
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
