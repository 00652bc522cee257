# Layout targets: synthesis, floorplan and placement of the partition and the top

FLOW_DIR := $(NARYN_ROOT)/flow

# build/ is a link into the machine's cache, which a fresh machine lacks.
$(shell mkdir -p $$(readlink -m $(BUILD_DIR)))

# Cells that the flow may not add. The platform's list is replaced whole, so it
# is repeated here with the flop that has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# flow_make LEVEL: the stock flow on one level, results in build/LEVEL
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(FLOW_ARGS_$(1))

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

FLOOR_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: synth-corr_band synth-naryn_corr place-corr_band place-naryn_corr \
  abstract-corr_band report-corr_band report-naryn_corr equiv-corr_band

# Synthesis
synth-corr_band synth-naryn_corr: synth-%:
	$(call synth_run,$*)

$(BUILD_DIR)/synth/corr_band/corr_band.v: $(SYNTH_SOURCES) $(SYNTH_SDC_corr_band) $(SYNTH_SCRIPT)
	$(call synth_run,corr_band)

$(BUILD_DIR)/synth/naryn_corr/naryn_corr.v: $(SYNTH_SOURCES) $(SYNTH_SDC_naryn_corr) $(SYNTH_SCRIPT)
	$(call synth_run,naryn_corr)

# The netlist enters the stock flow as its synthesis result, which make is told
# to take as up to date. A new netlist therefore clears every stage, and
# FLOW_FROM=STAGE (such as 3_1_place_gp_skip_io) clears that stage and those
# after it, so that the flow restarts there.
# stage_in LEVEL
define stage_in
	mkdir -p $(call results,$(1))
	if ! cmp -s $(BUILD_DIR)/synth/$(1)/$(1).v $(call results,$(1))/1_2_yosys.v; then \
	  rm -f $(call results,$(1))/1_synth.* $(call results,$(1))/[23]_*; \
	  cp -p $(BUILD_DIR)/synth/$(1)/$(1).v $(call results,$(1))/1_2_yosys.v; \
	fi
	cp -p $(SDC_$(1)) $(call results,$(1))/1_2_yosys.sdc
	clear=""; for stage in $(FLOOR_STAGES) $(PLACE_STAGES); do \
	  [ "$$stage" = "$(FLOW_FROM)" ] && clear=yes; \
	  [ -n "$$clear" ] && rm -f $(call results,$(1))/$$stage.*; \
	  [ -n "$$clear" ] && [ $$stage = 2_4_floorplan_pdn ] && rm -f $(call results,$(1))/2_floorplan.*; \
	done; \
	[ -n "$$clear" ] && rm -f $(call results,$(1))/3_place.*; true
endef

# stage_defs LEVEL: a DEF beside each stage's database
define stage_defs
	for stage in $(FLOOR_STAGES) $(PLACE_STAGES); do \
	  if [ $(call results,$(1))/$$stage.odb -nt $(call results,$(1))/$$stage.def ]; then \
	    STAGE=$$stage $(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_def.tcl \
	      RUN_LOG_NAME_STEM=def_$$stage > /dev/null || exit 1; \
	  fi; \
	done
endef

ORFS_KEEP = -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

SDC_corr_band ?= $(NARYN_ROOT)/constraints/corr_band.sdc
SDC_naryn_corr ?= $(NARYN_ROOT)/constraints/naryn_corr.sdc
FLOW_ARGS_corr_band = SDC_FILE=$(SDC_corr_band) \
  SYNTH_NETLIST_FILES=$(BUILD_DIR)/synth/corr_band/corr_band.v
FLOW_ARGS_naryn_corr = SDC_FILE=$(SDC_naryn_corr) \
  SYNTH_NETLIST_FILES=$(BUILD_DIR)/synth/naryn_corr/naryn_corr.v \
  BAND_ABSTRACT_DIR=$(BUILD_DIR)/corr_band/abstract

FLOW_INPUTS := $(wildcard $(FLOW_DIR)/scripts/*.tcl)

# Partition
place-corr_band: $(BUILD_DIR)/corr_band/place.def

$(BUILD_DIR)/corr_band/place.def: $(BUILD_DIR)/synth/corr_band/corr_band.v \
    $(FLOW_DIR)/corr_band/config.mk $(FLOW_INPUTS)
	$(call stage_in,corr_band)
	$(call flow_make,corr_band) $(call ORFS_KEEP,corr_band) place
	$(call stage_defs,corr_band)
	cp $(call results,corr_band)/3_5_place_dp.def $(BUILD_DIR)/corr_band/place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) report-corr_band

report-corr_band report-naryn_corr: report-%:
	$(call flow_make,$*) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl CORNERS=slow \
	  RUN_LOG_NAME_STEM=report_place REPORT_FILE=$(BUILD_DIR)/$*/place_timing.rpt
	PICTURE_DEF=$(call results,$*)/3_5_place_dp.def \
	PICTURE_PNG=$(BUILD_DIR)/$*/place.png \
	PICTURE_LEFS="$(PICTURE_LEFS_$*)" \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit $(FLOW_DIR)/scripts/picture.tcl \
	  > $(BUILD_DIR)/$*/picture.log 2>&1

# Views of the placed partition for a first top placement. The routed
# partition's views replace them.
abstract-corr_band: $(BUILD_DIR)/corr_band/abstract/corr_band.lef

$(BUILD_DIR)/corr_band/abstract/corr_band.lef: $(BUILD_DIR)/corr_band/place.def
	mkdir -p $(BUILD_DIR)/corr_band/abstract
	for corner in slow fast; do \
	  $(call flow_make,corr_band) run RUN_SCRIPT=$(FLOW_DIR)/scripts/band_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=3_place \
	    ABSTRACT_DIR=$(BUILD_DIR)/corr_band/abstract > /dev/null || exit 1; \
	done

# Top
place-naryn_corr: $(BUILD_DIR)/naryn_corr/place.def

$(BUILD_DIR)/naryn_corr/place.def: $(BUILD_DIR)/synth/naryn_corr/naryn_corr.v \
    $(FLOW_DIR)/naryn_corr/config.mk $(FLOW_INPUTS) $(BUILD_DIR)/corr_band/abstract/corr_band.lef
	$(call stage_in,naryn_corr)
	$(call flow_make,naryn_corr) $(call ORFS_KEEP,naryn_corr) place
	$(call stage_defs,naryn_corr)
	cp $(call results,naryn_corr)/3_5_place_dp.def $(BUILD_DIR)/naryn_corr/place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) report-naryn_corr

PICTURE_LEFS_corr_band = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef
PICTURE_LEFS_naryn_corr = $(PICTURE_LEFS_corr_band) \
  $(ASAP7_DIR)/lef/fakeram7_256x256.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef \
  $(BUILD_DIR)/corr_band/abstract/corr_band.lef

# Equivalence of the placed partition with the RTL, scan held off
equiv-corr_band: $(BUILD_DIR)/corr_band/place.def
	$(call flow_make,corr_band) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=write_netlist NETLIST_FILE=$(BUILD_DIR)/corr_band/place.v
	$(call equiv_run,corr_band,$(BUILD_DIR)/corr_band/place.v)
