# Correlator top with four band partitions

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
BAND_VIEWS_DIR ?= $(PROJECT_DIR)/build/corr_band/views

export PLATFORM = asap7
export DESIGN_NAME = naryn_corr
export DESIGN_NICKNAME = naryn_corr

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/naryn_corr/naryn_corr.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/naryn_corr.sdc

# Cells, memories and the routed partition's views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(BAND_VIEWS_DIR)/corr_band.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x256.lib \
                         $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BAND_VIEWS_DIR)/corr_band_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BAND_VIEWS_DIR)/corr_band_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BAND_VIEWS_DIR)/corr_band_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export CORE_MARGIN = 1.08
# The table channel gives back 0.1 um of its 20 um on each side: the mended
# partition is one site column wider, and the die must stay within the
# specification's 117,130 um2 (run fix-1).
export TOP_TABLE_CHANNEL = 19.9
export TOP_HISTORY_CHANNEL = 10
export CORE_AREA = 0 0 0 0
export DIE_AREA = 0 0 0 0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
# Rows stop 8 um short of a macro's side, so the memory channels and the
# gaps beside the partitions hold no cells. Logic and repair buffers there
# left the code tables' channels one track short in global routing.
export MACRO_ROWS_HALO_X = 8
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Spare cells for metal-only fixes
# Clusters on a grid of SPARE_PITCH um, so that every register has one within
# about 20 um, each with its own tie cells. They come after global placement,
# because the stock stage strips unconnected buffers before it.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PITCH = 28
export SPARE_MIX = INVx1 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 \
  AO22x1 1 XOR2x1 1 DFFHQNx1 2
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing views and repair
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_rc.tcl
# Hold is repaired by the ECO on the routed layout alone, and the tree stage
# repairs setup only. With 30 ps on the estimates and a second repair after
# global routing (run top-4), hold buffers took 9.3% of the top's cell area;
# with 0 ps there and 19 ps in the ECO (top-5), 8.8%.
export HOLD_SLACK_MARGIN = 0
export TOP_SDC = $(SDC_FILE)
export TOP_SKEW_SCHEDULE = $(PROJECT_DIR)/constraints/skew_schedule.tcl

# Clock tree
# Latencies in ps at the slow corner. TOP_BAND_LATENCY is the partitions'
# balanced clk_core latency from their clock pin, which the flow reads from
# their timing views' folder.
# The tree builder sizes each tree buffer from this list. With BUFx12 alone,
# every clock gate drove one BUFx12 for about nine registers, and the tree's
# buffers took 2.4 mW of the partition's 24.3 mW on the workload (release
# 1.0). The first entry also serves the scripts' own clock buffers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
                      BUFx2_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export TOP_TRUNK_STEP = 80
export TOP_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export TOP_DELAY_CELL = BUFx4f_ASAP7_75t_SL
# Global-route settings for the tree stage's trial route
export TOP_GRT_SETTINGS = $(FLOW_SCRIPTS)/top_fastroute.tcl
export TOP_TRUNK_LATENCY_MAX = 220
export TOP_CORE_LATENCY_MAX = 450
export TOP_CFG_LATENCY_MAX = 350

# Global route
# Repair after global routing is left to the ECO stage, which repairs on the
# routed layout's own parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Final: the partition's own GDS is merged in
BAND_GDS ?= $(PROJECT_DIR)/build/corr_band/final.gds
export ADDITIONAL_GDS = $(BAND_GDS)

# ECO on the routed database
# Repair on the extracted layout, one extraction read at each corner. Each
# margin (ps) is the largest gap to sign-off's timing for its class of path,
# over top-5 (runs/eco-1.rst), top-7 (runs/eco-2.rst) and the first layout
# of run base-2 (runs/eco-3.rst), rounded up to the next picosecond and one
# more: scan hops 6.5, partition pins 13.2, which set the margin of the
# register, clock-gate and port paths too (8.9, 8.3 and 10.1), memory inputs
# 6.2 (15 - 7), setup 17.9. A second round follows where hold ends more than
# ECO_HOLD_SHORT under a margin.
export ECO_SDC = $(SDC_FILE)
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
export ECO_SETUP_MARGIN = 19
export ECO_SCAN_HOLD_MARGIN = 8
export ECO_HOLD_MARGIN = 15
export ECO_MEMORY_HOLD_EXTRA = -7
export ECO_HOLD_SHORT = 2
export ECO_ROUNDS = 2
