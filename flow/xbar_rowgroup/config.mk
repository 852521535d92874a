export PLATFORM          = asap7
export DESIGN_NAME       = xbar_rowgroup
export DESIGN_NICKNAME   = xbar_rowgroup

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ROWGROUP_DIR := $(PROJECT_ROOT)/flow/xbar_rowgroup
export FLOW_LIB_DIR := $(PROJECT_ROOT)/flow/lib
SCAN_DIR     := $(PROJECT_ROOT)/flow/scan
MACRO_BUILD  ?= $(PROJECT_ROOT)/build/lib

# SOURCES
# A missing module file stops synthesis at the hierarchy check.
ROWGROUP_RTL_DIR ?= $(PROJECT_ROOT)/rtl
ROWGROUP_RTL      = xbar_rowgroup xbar_ingress xbar_desc_fifo xbar_credit_return \
                    xbar_link_scheduler xbar_sram xbar_clock_gate xbar_mbist
export VERILOG_FILES      = $(wildcard $(foreach module,$(ROWGROUP_RTL),$(ROWGROUP_RTL_DIR)/$(module).sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ROWGROUP_DIR)/xbar_rowgroup.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACRO VIEWS
# The run-time Liberty copy has no clock-pin energy (sign-off adds 2.5 mW a macro).
export MACRO_LIB        = $(MACRO_BUILD)/fakeregfile_128x64.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(MACRO_LIB)
export GDS_ALLOW_EMPTY  = fakeregfile.*

# CORNERS
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# SYNTHESIS
# The platform assigns DONT_USE_CELLS after this file, so only override keeps DFFHQx4 out.
export ASAP7_USE_VT    = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export SYNTH_HIERARCHICAL ?= 0

# FLOORPLAN
# Width from the first synthesis at 52% utilization (doc/constraints.rst), 160 rows tall.
# The core stands one row inside the die at the south and north edges: a followpin on the
# die's edge loses its vias in pdngen (PSM-0069), which left the bottom VSS rail open.
ROWGROUP_WIDTH  ?= 233.658
ROWGROUP_HEIGHT  = 43.74
ROW_HEIGHT       = 0.27
export DIE_AREA  = 0 0 $(ROWGROUP_WIDTH) $(ROWGROUP_HEIGHT)
export CORE_AREA = 0 $(ROW_HEIGHT) $(ROWGROUP_WIDTH) \
                   $(shell python3 -c 'print(round($(ROWGROUP_HEIGHT) - $(ROW_HEIGHT), 3))')
export ROWGROUP_TARGET_UTILIZATION = 52

export POST_FLOORPLAN_TCL  = $(SCAN_DIR)/swap.tcl
export MACRO_PLACEMENT_TCL = $(ROWGROUP_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 1.0 0.54
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(FLOW_LIB_DIR)/tapcell.tcl
export TAP_DISTANCE        = 25
export LAYER_PARASITICS_FILE = $(ROWGROUP_DIR)/setup.tcl

ROWGROUP_PDN  ?= $(PROJECT_ROOT)/flow/power/xbar_rowgroup_pdn.tcl
export PDN_TCL = $(ROWGROUP_PDN)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# The stock metric reports cost half a minute a stage; place_checks.tcl prints the figures.
export SKIP_REPORT_METRICS    = 1
export PLACE_DENSITY          = 0.62
export POST_DETAIL_PLACE_TCL  = $(FLOW_LIB_DIR)/global_connect.tcl

# SCAN AND CLOCK TREE
# The chains are reordered by clock arrival once the tree is built.
include $(FLOW_LIB_DIR)/clock_and_scan.mk
export SCAN_REORDER_TCL       = $(SCAN_DIR)/reorder.tcl
# No non-default rule on the clock nets. The tree builder gives every root net double
# width and spacing, and each clock gate's subtree has a root of its own: 328 of the
# 956 clock nets of trim-1. After the router's second pass 94 to 98% of the remaining
# violations involved a clock net, mostly M1 and M2 spacing at the rails, and every
# pass swept the whole block (runs/route_time.rst).
export CTS_ARGS += -apply_ndr none
# The partition's own insertion delay sets the whole block's, since the top delays its
# registers to meet the partitions' (runs/rowgroup_cts.rst, rg-cts-t1 to t4). The tree
# is of SLVT buffers: mean register arrival at SS on the placement estimate 303 ps with
# LVT buffers (rg-cts-t3 took 45 ps off with SLVT). The register clock gates keep the
# subtree that the tree builder gives each (REGISTER_CLOCK_GATE unset): driving their
# flops themselves as ICGx3 (rg-cts-t4) took 46 ps off on the estimate, but once routed
# 22 of the 160 gates were over the ECO's 55 ps clock slew target at TT, the ECO's
# clones of them reached their flops with up to 98 ps of slew at FF, and hold missed by
# 15.4 ps on a scan link (release-7, second start).
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUF        = BUFx12_ASAP7_75t_SL
# A register-file gate hangs on a tap within this distance where there is one. Without
# a bound the tap could lie anywhere in the block, and on 027bc21's build the wire to a
# read gate's clock pin had 117 ps of slew at TT, over the SDC's 90 ps clock-path limit.
export MACRO_CLOCK_TAP_REACH_UM = 40

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(ROWGROUP_DIR)/global_route.tcl

include $(FLOW_LIB_DIR)/stage_inputs.mk
