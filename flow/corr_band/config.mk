# Band partition

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = corr_band
export DESIGN_NICKNAME = corr_band

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/corr_band/corr_band.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/corr_band.sdc

# Cells and macros
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.117
export CORE_MARGIN = 1.08
# Growth from the synthesized cells and scan flops to the routed layout, in
# percent: clock tree, taps and repair other than hold, measured on run
# route-5 with the smaller tree buffers, and the hold buffers; spare cells
# then take SPARE_SHARE of the final cell area.
export FLOORPLAN_GROWTH = 7.4
export FLOORPLAN_HOLD = 1.2
export SPARE_SHARE = 2
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/band_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/band_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/band_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Spare cells for metal-only fixes
# Clusters on a grid of SPARE_PITCH um, so that every register has one within
# about 20 um, each with its own tie cells. They come after global placement,
# because the stock stage strips unconnected buffers before it.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PITCH = 20
export SPARE_MIX = INVx1 3 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 \
  AO22x1 2 XOR2x1 1 DFFHQNx1 2
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing views and repair
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/band_rc.tcl
# Hold is repaired by the ECO on the routed layout alone. The tree stage
# repairs setup only, and its helper's few hold fixes keep no margin. A 20 ps
# margin on the estimates (run route-3) left +13.2 ps at sign-off with 3,357
# BUFx2 hold buffers.
export HOLD_SLACK_MARGIN = 0
export BAND_SDC = $(SDC_FILE)
export BAND_SKEW_SCHEDULE = $(PROJECT_DIR)/constraints/skew_schedule.tcl

# Clock tree
# The tree builder sizes each tree buffer from this list. With BUFx12 alone,
# every clock gate drove one BUFx12 for about nine registers, and the tree's
# buffers took 2.4 mW of the partition's 24.3 mW on the workload (release
# 1.0). The first entry also serves the scripts' own clock buffers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
                      BUFx2_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/band_cts_pre.tcl
# 1 merges the register clock gates that share an enable (run power-4); 0 in
# every release build
export BAND_MERGE_GATES ?= 0
export POST_CTS_TCL = $(FLOW_SCRIPTS)/band_cts_post.tcl
# Global-route settings for the tree stage's trial route
export BAND_GRT_SETTINGS = $(FLOW_SCRIPTS)/band_fastroute.tcl

# Global route
# Repair after global routing is left to the ECO stage, as at the top. With
# hold repaired at a 0 ps margin here, 570 BUFx2 hold buffers left two gcell
# edges over capacity.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/band_fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# ECO on the routed database
# Repair on the extracted layout, one extraction read at each corner. Each
# margin (ps) is the largest gap to sign-off's timing for its class of path,
# over route-4 (runs/eco-1.rst) and route-6 (runs/eco-2.rst), rounded up to
# the next picosecond and one more: scan hops 4.5, register and clock-gate
# paths 7.9, memory inputs 6.4 (9 - 1), setup 3.9. A second round follows where hold
# ends more than ECO_HOLD_SHORT under a margin. The platform's HB hold
# buffers serve this repair alone: on route-3's layout, 21 ps took 1,493
# BUFx2 or 1,217 of the smaller HB cells.
export ECO_SDC = $(SDC_FILE)
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
export ECO_SETUP_MARGIN = 5
export ECO_SCAN_HOLD_MARGIN = 6
export ECO_HOLD_MARGIN = 9
export ECO_MEMORY_HOLD_EXTRA = -1
export ECO_HOLD_SHORT = 2
export ECO_ROUNDS = 2
