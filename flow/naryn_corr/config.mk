# Correlator top with four band partitions

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
BAND_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/corr_band/abstract

export PLATFORM = asap7
export DESIGN_NAME = naryn_corr
export DESIGN_NICKNAME = naryn_corr

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/naryn_corr/naryn_corr.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/naryn_corr.sdc

# Cells, memories and the partition's views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(BAND_ABSTRACT_DIR)/corr_band.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x256.lib \
                         $(LIB_DIR)/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BAND_ABSTRACT_DIR)/corr_band_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BAND_ABSTRACT_DIR)/corr_band_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export CORE_MARGIN = 1.08
export CORE_AREA = 0 0 0 0
export DIE_AREA = 0 0 0 0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
