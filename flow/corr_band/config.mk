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
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing views and repair
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/band_rc.tcl
# Hold is repaired on the placement and global-route estimates only where it
# fails, and to its margin by the ECO on the routed layout. A 20 ps margin
# here (run route-3) left +13.2 ps at sign-off with 3,357 BUFx2 hold buffers.
export HOLD_SLACK_MARGIN = 0
export BAND_SDC = $(SDC_FILE)
export BAND_SKEW_SCHEDULE = $(PROJECT_DIR)/constraints/skew_schedule.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/band_cts_pre.tcl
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
# Repair on the extracted layout, one extraction read at each corner. Hold is
# repaired to ECO_HOLD_MARGIN (ps), and a second round follows where a corner
# stays under ECO_HOLD_FLOOR. The platform's HB hold buffers serve this
# repair alone: on route-3's layout, 21 ps took 1,493 BUFx2 or 1,217 of the
# smaller HB cells.
export ECO_SDC = $(SDC_FILE)
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
export ECO_SETUP_MARGIN = 40
export ECO_HOLD_MARGIN = 19
export ECO_MEMORY_HOLD_EXTRA = 4
export ECO_HOLD_FLOOR = 18
export ECO_ROUNDS = 2
