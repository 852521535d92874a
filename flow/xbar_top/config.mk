export PLATFORM          = asap7
export DESIGN_NAME       = xbar_top
export DESIGN_NICKNAME   = xbar_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR      := $(PROJECT_ROOT)/flow/xbar_top
export FLOW_LIB_DIR := $(PROJECT_ROOT)/flow/lib
MACRO_BUILD  ?= $(PROJECT_ROOT)/build/lib
VIEWS_DIR    ?= $(PROJECT_ROOT)/build/xbar_rowgroup/views

# SOURCES
# The partition is a hardened block, kept as a black box by its Liberty view. Synthesis
# reads only its module header (flow/xbar_top/module_header.py), not its units.
ROWGROUP_UNITS  = xbar_rowgroup xbar_ingress xbar_desc_fifo xbar_credit_return xbar_link_scheduler
ROWGROUP_HEADER ?= $(PROJECT_ROOT)/build/xbar_top/xbar_rowgroup_header.sv
export VERILOG_FILES = $(filter-out $(foreach unit,$(ROWGROUP_UNITS),%/$(unit).sv), \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) $(ROWGROUP_HEADER)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TOP_DIR)/xbar_top.sdc
export TOP_SDC            = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACRO VIEWS
# Register files: the run-time Liberty copy has no clock-pin energy. Partition: the
# abstract of its placed or routed database, one timing view per corner.
export MACRO_LIB        = $(MACRO_BUILD)/fakeregfile_128x64.lib
export ROWGROUP_LEF     = $(VIEWS_DIR)/xbar_rowgroup.lef
export ROWGROUP_LIB_SLOW = $(VIEWS_DIR)/xbar_rowgroup_SS.lib
export ROWGROUP_LIB_FAST = $(VIEWS_DIR)/xbar_rowgroup_FF.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(ROWGROUP_LEF)
export ADDITIONAL_LIBS  = $(MACRO_LIB) $(ROWGROUP_LIB_SLOW)
export GDS_ALLOW_EMPTY  = fakeregfile.*
# The partition's own GDS (make rowgroup-views) goes into the top's
export ADDITIONAL_GDS   = $(VIEWS_DIR)/xbar_rowgroup.gds

# CORNERS
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(ROWGROUP_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(ROWGROUP_LIB_FAST)

# SYNTHESIS
# The platform assigns DONT_USE_CELLS after this file, so only override keeps DFFHQx4 out.
export ASAP7_USE_VT    = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export SYNTH_HIERARCHICAL ?= 0

# FLOORPLAN
# Die and regions as in the power note (Feltwort-XBAR power grid): four partitions at
# the west on a 50 um pitch, the top's region east of them. The core is inset by one
# row at the south and north, so the outer rails keep their vias.
export DIE_AREA  = 0 0 367.7 237.0
export CORE_AREA = 0.216 0.27 367.484 236.52

export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 1.0 0.54
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(FLOW_LIB_DIR)/tapcell.tcl
export TAP_DISTANCE        = 25
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setup.tcl

TOP_PDN       ?= $(PROJECT_ROOT)/flow/power/xbar_top_pdn.tcl
export PDN_TCL = $(TOP_PDN)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The routed scan nets to the partitions' scan pins extracted at up to 843 ps of slew
# where the global route's estimate passed them (top-whole-1), so repair aims inside
# the limits.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# The global routing stage runs no repair: its incremental routes do not find the
# detour round a partition that the full route takes (pre_global_route.tcl). The
# post-route hook lists the nets routed round a partition.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl

# A violation report after every pass of the detailed router, to see where it spends
# its passes
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# PLACEMENT
# The partitions block M1 to M8 over 44% of the die, and the placer's congestion
# estimate counts the nets whose boxes span them as overflow there, so its
# routability mode only inflates cells without moving them.
export PLACE_DENSITY          = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL  = $(FLOW_LIB_DIR)/global_connect.tcl

# The partitions' reset, test and BIST pins face the channels under them, in one column.
# Each gets a fixed chain of buffers along its channel to the corridor before global
# placement (channel_chains.tcl), so that the top's control logic meets them there: in
# release-4 the placer put that logic in the column, and the wires between channels
# went round the partitions' east ends (setup -120.5 ps, slew 644 ps at top-trim-2).
# Rows 1.89 um and more under a partition, 0.54 um apart; the clock trunk takes 1.35.
export PRE_GLOBAL_PLACE_TCL         = $(TOP_DIR)/channel_chains.tcl
export CHANNEL_CHAIN_PINS           = rst_n scan_en mbist_en mbist_start mbist_done mbist_fail
export CHANNEL_CHAIN_BUFFER         = BUFx4_ASAP7_75t_L
export CHANNEL_CHAIN_STEP_UM        = 45
export CHANNEL_CHAIN_MOUTH_UM       = 1.2
export CHANNEL_CHAIN_ROW_OFFSET_UM  = 1.89
export CHANNEL_CHAIN_ROW_PITCH_UM   = 0.54

# SCAN
# The top's chains are 48 to 59; 0 to 47 run inside the partitions. The TAP and the
# synchronizer into its clock domain stay off the chains.
SCAN_DIR := $(PROJECT_ROOT)/flow/scan
export POST_FLOORPLAN_TCL     = $(SCAN_DIR)/swap.tcl
export SCAN_EXCLUDE           = u_tap.* u_bist_status_sync.*
export SCAN_CHAIN_OFFSET      = 48

# CLOCK TREE
# As in the partition, but the chains keep their stitch order: a top chain spans a whole
# slice of the region, and ordering it by clock arrival made links across it
# (top-cts-1). The partitions' clock pins count with the insertion delay that their
# views give.
include $(FLOW_LIB_DIR)/clock_and_scan.mk
# No non-default rule on the clock nets, as in the partition, where taking it off cut
# detailed routing from 2 h 2 min to 8 min on 12 threads (release-4). Here it sat on
# the 10 root nets, which span the die.
export CTS_ARGS += -apply_ndr none
# 6,372 flops since the three-word egress skid buffers: 531 a chain in 12
export SCAN_CHAINS = 14
# A macro clock gate hangs on a tap within this distance where there is one (top-cts-2:
# gates hung on taps 160 um away arrived 170 ps after their registers)
export MACRO_CLOCK_TAP_REACH_UM = 40
# The partitions' clock pins get a trunk of their own (partition_trunk.tcl), hung on the
# built tree where the partitions' mean register arrival meets the top's
export PRE_CTS_TCL                  = $(TOP_DIR)/pre_cts.tcl
export CLOCK_TRUNK_TCL              = $(TOP_DIR)/partition_trunk_tap.tcl
export PARTITION_TRUNK_BUFFER       = BUFx12_ASAP7_75t_SL
# The tree, the trunk and its delay stages are of SLVT buffers, as in the partition: on
# release-7's placement the trunk fell from 211.2 to 174.5 ps, the top registers' mean at
# the tap from 556.0 to 518.8 ps at SS, and the hold buffers after the tree from 1,203
# to 1,024 (top-cts-t5, runs/xbar_top_cts.rst)
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUF        = BUFx12_ASAP7_75t_SL
export PARTITION_TRUNK_CORRIDOR_OFFSET_UM = 2.0
export PARTITION_TRUNK_TAP_REACH_UM = 60
export PARTITION_MEAN_CLOCK_FILE    = $(VIEWS_DIR)/xbar_rowgroup_SS.mean_clock_ps
export MACRO_CLOCK_TAP_EXCLUDE      = partition_clock_*
export CLOCK_SINK_REACH_UM          = 50
# Clock buffers and inverters move beside their rails' supply stacks
# (clock_supply_stacks.tcl): release-7's top missed the VSS drop at a first-level tree
# buffer 1.9 um from the only stack of its rail in a macro channel (top-rec-7a)
export CLOCK_STACK_REACH_UM         = 0.6
export SKIP_REPORT_METRICS    = 1

# Before the trunk is hung, clock inputs over this bar on the placement estimate get a
# buffer halfway along their wire (clock_slew_repair.tcl): the built tree had inputs up
# to 126 ps at SS on the estimate, over the SDC's 90 ps clock-path limit, and on the
# partition the extraction read about 15 ps over the estimate (64 and 79 ps).
export CLOCK_SLEW_REPAIR_PS     = 65
export CLOCK_SLEW_REPAIR_BUFFER = BUFx12_ASAP7_75t_SL

# pre_cts.tcl sources the trunk script; clock_eco.tcl the stack script; the trunk
# script the slew repair
STAGE_CTS_INPUTS = $(TOP_DIR)/partition_trunk.tcl $(FLOW_LIB_DIR)/clock_supply_stacks.tcl \
                   $(TOP_DIR)/clock_slew_repair.tcl $(FLOW_LIB_DIR)/eco_procs.tcl

include $(FLOW_LIB_DIR)/stage_inputs.mk
$(STAGE_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
