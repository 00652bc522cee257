# Layout targets: synthesis, floorplan and placement of the partition and the top

FLOW_DIR := $(NARYN_ROOT)/flow

# build/ is a link into the machine's cache, which a fresh machine lacks.
$(shell mkdir -p $$(readlink -m $(BUILD_DIR)))

# Cells that the flow may not add. The platform's list is replaced whole, so it
# is repeated here with the flop that has no scan twin.
FLOW_DONT_USE_corr_band := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# The platform's hold buffers (HB*xp67), which are smaller than BUFx2 and
# slower, stay out here too. Hold repair alone frees them (HOLD_REPAIR_CELLS in
# each level's config.mk): with BUFx2 alone the routed top had 13,318 hold
# buffers, 12.8% of its cell area, and with HB cells free everywhere repair
# also took 2,264 of them as slew and rebuffer cells.
FLOW_WEAK_CELLS := A2O1A1I A2O1A1O1I AOI HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR
FLOW_DONT_USE_naryn_corr := *x1p*_ASAP7* $(foreach cell,$(FLOW_WEAK_CELLS),$(cell)*xp*_ASAP7*) \
  HB*xp67_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Threads of the layout runs in runs/ (route-3 and top-4), pinned so that a
# rebuild repeats them. PNR_THREADS and DROUTE_THREADS on the command line
# override them for both levels.
LAYOUT_THREADS_corr_band := 8
LAYOUT_THREADS_naryn_corr := 6
layout_threads = $(or $(PNR_THREADS),$(LAYOUT_THREADS_$(1)))
route_threads = $(or $(DROUTE_THREADS),$(LAYOUT_THREADS_$(1)))

# flow_make LEVEL: the stock flow on one level, results in build/LEVEL
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(call layout_threads,$(1)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE_$(1))" \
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
  BAND_VIEWS_DIR=$(BUILD_DIR)/corr_band/views BAND_GDS=$(BUILD_DIR)/corr_band/final.gds

# Scripts of the partition's clock tree, routing and views, which leave
# placement as it is
BACK_END_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/, band_rc.tcl band_cts_pre.tcl \
  band_cts_post.tcl band_cts_repair.tcl band_report.tcl band_fastroute.tcl band_views.tcl \
  top_cts_pre.tcl top_cts_post.tcl top_cts_repair.tcl top_report.tcl top_fastroute.tcl eco.tcl)
FLOW_INPUTS := $(filter-out $(BACK_END_SCRIPTS),$(wildcard $(FLOW_DIR)/scripts/*.tcl))

# Each level's placement depends on its own scripts and the shared ones only,
# so an edit to the top's scripts does not send the partition back to placement.
BAND_FLOW_INPUTS := $(filter-out $(wildcard $(FLOW_DIR)/scripts/top_*.tcl),$(FLOW_INPUTS))
TOP_FLOW_INPUTS := $(filter-out $(wildcard $(FLOW_DIR)/scripts/band_*.tcl),$(FLOW_INPUTS))

# Partition
place-corr_band: $(BUILD_DIR)/corr_band/place.def

$(BUILD_DIR)/corr_band/place.def: $(BUILD_DIR)/synth/corr_band/corr_band.v \
    $(FLOW_DIR)/corr_band/config.mk $(BAND_FLOW_INPUTS)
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
    $(FLOW_DIR)/naryn_corr/config.mk $(TOP_FLOW_INPUTS) $(BUILD_DIR)/corr_band/views/corr_band.lef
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
  $(BUILD_DIR)/corr_band/views/corr_band.lef

# Equivalence of the placed partition with the RTL, scan held off
equiv-corr_band: $(BUILD_DIR)/corr_band/place.def
	$(call flow_make,corr_band) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=write_netlist NETLIST_FILE=$(BUILD_DIR)/corr_band/place.v
	$(call equiv_run,corr_band,$(BUILD_DIR)/corr_band/place.v)

# ECO on the routed database
# eco_run LEVEL [KEEP]: timing, hold and slew repair on the extracted routed
# layout, with the level's ECO settings from its config.mk. Detailed routing
# takes the level's route threads.
define eco_run
	rm -f $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_3_* $(call results,$(1))/5_4_* \
	  $(call results,$(1))/5_route.* $(call results,$(1))/6_*
	$(call flow_make,$(1)) $(or $(2),$(call ORFS_KEEP,$(1))) NUM_CORES=$(call route_threads,$(1)) \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	  || { tail -20 $(BUILD_DIR)/$(1)/logs/asap7/$(1)/base/5_4_eco.log; exit 1; }
	grep -E "^ECO|^\[INFO RSZ-00(39|40|41|43|59|60|62)\]" $(BUILD_DIR)/$(1)/logs/asap7/$(1)/base/5_4_eco.log
endef

# Partition clock tree, routing and views
.PHONY: cts-corr_band grt-corr_band route-corr_band views-corr_band eco-corr_band

BAND_DIR := $(BUILD_DIR)/corr_band
BAND_RESULTS := $(call results,corr_band)
BAND_REPORTS := $(BAND_DIR)/reports/asap7/corr_band/base
BAND_INPUTS := $(FLOW_DIR)/corr_band/config.mk $(SDC_corr_band) \
  $(NARYN_ROOT)/constraints/skew_schedule.tcl

# band_report STAGE PARASITICS NAME: timing and clock tree at each corner, one
# corner a session. The stage's own SDC names the slow library in its driving
# cells, so the session starts from the synthesis SDC and reads the committed
# one again.
define band_report
	for corner in slow fast; do \
	  $(call flow_make,corr_band) run RUN_SCRIPT=$(FLOW_DIR)/scripts/band_report.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=report_$(3)_$$corner STAGE=$(1) \
	    PARASITICS=$(2) REPORT_FILE=$(BAND_DIR)/$(3)_$$corner.rpt > /dev/null || exit 1; \
	done
	for corner in slow fast; do sed -n '1,/scan_en/p' $(BAND_DIR)/$(3)_$$corner.rpt; done
endef

# Clock tree
# The tree and the skew schedule are built at the slow corner alone, since
# the schedule's latency probe takes one corner. Repair then runs with both.
cts-corr_band: $(BAND_DIR)/cts.def

# The stages below start from the placed database, not from place.def, so that
# edits elsewhere in the RTL do not send them back to synthesis.
$(BAND_DIR)/cts.def: $(BAND_RESULTS)/3_place.odb $(BAND_INPUTS) \
    $(addprefix $(FLOW_DIR)/scripts/, band_rc.tcl band_cts_pre.tcl band_cts_post.tcl band_cts_repair.tcl)
	rm -f $(BAND_RESULTS)/4_*
	$(call flow_make,corr_band) $(call ORFS_KEEP,corr_band) cts CORNERS=slow
	$(call flow_make,corr_band) run RUN_SCRIPT=$(FLOW_DIR)/scripts/band_cts_repair.tcl \
	  RUN_LOG_NAME_STEM=4_2_cts_repair > /dev/null
	STAGE=4_cts $(call flow_make,corr_band) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_def.tcl \
	  RUN_LOG_NAME_STEM=def_4_cts > /dev/null
	$(call band_report,4_cts,placement,cts)
	cp $(BAND_RESULTS)/4_cts.def $@

# Global route
# The stage stops if more than GRT_OVERFLOW_EDGES gcell edges stay over
# capacity, or setup at the slow corner is worse than GRT_SETUP_FLOOR (ps), so
# that detailed routing starts only from a layout worth finishing.
# The router writes a congestion report only where some edge is over capacity,
# so the old reports go first and a missing one counts as none, once the log
# shows that the last incremental route ran. Where that route stored no
# markers, the router leaves an earlier route's markers in its report and says
# so in the log (GRT-1279), and the report then counts as none too. As at the
# top, up to GRT_FREE_EDGES edges may stand one track over the adjusted
# capacity where the router reports free tracks on every one of them: with
# repair left to the ECO stage, four such edges stood at the lane fan-out
# (x 52 to 60 um), and detailed routing shows whether a spot is really short.
GRT_OVERFLOW_EDGES ?= 0
GRT_FREE_EDGES ?= 4
GRT_SETUP_FLOOR ?= -20
grt-corr_band: $(BAND_DIR)/grt_slow.rpt

$(BAND_DIR)/grt_slow.rpt: $(BAND_DIR)/cts.def $(FLOW_DIR)/scripts/band_fastroute.tcl
	rm -f $(BAND_RESULTS)/5_* $(BAND_RESULTS)/6_* $(BAND_RESULTS)/route.guide \
	  $(BAND_REPORTS)/congestion*.rpt
	$(call flow_make,corr_band) $(call ORFS_KEEP,corr_band) grt
	$(call band_report,5_1_grt,global_routing,grt)
	grep -q "congestion_post_recover_power.rpt" $(BAND_DIR)/logs/asap7/corr_band/base/5_1_grt.log \
	  || { echo "global route: the last incremental route is missing from the log"; rm $@; exit 1; }
	edges=$$(cat $(BAND_REPORTS)/congestion_post_recover_power.rpt 2>/dev/null | grep -c "violation type"); \
	grep -q "stored no congestion markers.*congestion_post_recover_power.rpt, this route" \
	  $(BAND_DIR)/logs/asap7/corr_band/base/5_1_grt.log && edges=0; \
	echo "global route: $$edges gcell edges over capacity"; \
	free=$$(grep "GRT-9010" $(BAND_DIR)/logs/asap7/corr_band/base/5_1_grt.log | tail -1 \
	  | awk '/all have free tracks/ && $$3 == $$11 { print 1 }'); \
	free=$${free:-0}; \
	if [ $$edges -gt $(GRT_OVERFLOW_EDGES) ] && { [ $$free -eq 0 ] || [ $$edges -gt $(GRT_FREE_EDGES) ]; }; then \
	  rm $@; exit 1; fi
	awk '/setup WNS/ { if ($$3 < $(GRT_SETUP_FLOOR)) { print "setup WNS " $$3 " ps"; exit 1 } }' $@ \
	  || { rm $@; exit 1; }

# Detailed route, fill cells, GDS and picture
# Detailed routing takes the level's route threads.
route-corr_band: $(BAND_DIR)/final.gds $(BAND_DIR)/final.png $(BAND_DIR)/route_slow.rpt

# The routed database is kept as 5_2_route_base.odb. The ECO stage starts
# from it and writes 5_2_route.odb, from which the stock flow fills and
# finishes, so that an edit of the ECO redoes only the ECO and what follows.
$(BAND_RESULTS)/5_2_route_base.odb: $(BAND_DIR)/grt_slow.rpt
	rm -f $(BAND_RESULTS)/5_2_* $(BAND_RESULTS)/5_3_* $(BAND_RESULTS)/5_4_* $(BAND_RESULTS)/5_route.* \
	  $(BAND_RESULTS)/6_*
	$(call flow_make,corr_band) $(call ORFS_KEEP,corr_band) NUM_CORES=$(call route_threads,corr_band) 5_2_route
	mv $(BAND_RESULTS)/5_2_route.odb $@

eco-corr_band: $(BAND_DIR)/final.def

$(BAND_DIR)/final.def: $(BAND_RESULTS)/5_2_route_base.odb $(FLOW_DIR)/scripts/eco.tcl
	$(call eco_run,corr_band)
	$(call flow_make,corr_band) $(call ORFS_KEEP,corr_band) finish
	cp $(BAND_RESULTS)/6_final.def $@

$(BAND_DIR)/final.gds: $(BAND_DIR)/final.def
	cp $(BAND_RESULTS)/6_final.gds $@

$(BAND_DIR)/route_slow.rpt: $(BAND_DIR)/final.def
	$(call band_report,6_final,extraction,route)

$(BAND_DIR)/final.png: $(BAND_DIR)/final.def
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS_corr_band)" \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit $(FLOW_DIR)/scripts/picture.tcl \
	  > $(BAND_DIR)/final_picture.log 2>&1

# Views of the routed partition for the top, one corner a session, since a
# session with several corners gives every view the slow clock-to-output
views-corr_band: $(BAND_DIR)/views/corr_band.lef

$(BAND_DIR)/views/corr_band.lef: $(BAND_DIR)/final.def $(FLOW_DIR)/scripts/band_views.tcl
	mkdir -p $(BAND_DIR)/views
	for corner in slow typical fast; do \
	  $(call flow_make,corr_band) run RUN_SCRIPT=$(FLOW_DIR)/scripts/band_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(BAND_DIR)/views \
	    > /dev/null || exit 1; \
	done

# Top clock tree, routing and GDS
.PHONY: cts-naryn_corr grt-naryn_corr route-naryn_corr eco-naryn_corr

TOP_DIR := $(BUILD_DIR)/naryn_corr
TOP_RESULTS := $(call results,naryn_corr)
TOP_REPORTS := $(TOP_DIR)/reports/asap7/naryn_corr/base
# The partition's views come in through placement. They are no prerequisite
# here, so that these targets never start a rebuild of the partition.
TOP_INPUTS := $(FLOW_DIR)/naryn_corr/config.mk $(SDC_naryn_corr) \
  $(NARYN_ROOT)/constraints/skew_schedule.tcl $(FLOW_DIR)/scripts/top_rc.tcl

# The stages below start from the placed database. make is told to take the
# netlist and the partition's views as up to date, so that the stock flow
# never goes back to placement from here.
TOP_KEEP = $(call ORFS_KEEP,naryn_corr) -o $(BUILD_DIR)/synth/naryn_corr/naryn_corr.v \
  $(foreach view,corr_band.lef corr_band_slow.lib corr_band_fast.lib corr_band_typical.lib, \
    -o $(BAND_DIR)/views/$(view))

# The partitions' balanced clk_core latency from their clock pin at the slow
# corner (ps), as the session that writes their timing views measures it
TOP_BAND_LATENCY = $(shell awk '$$1 == "clk_core_balanced_ps" { print $$2 }' \
  $(BAND_DIR)/views/corr_band_slow.latency 2> /dev/null)

# top_report STAGE PARASITICS NAME: as band_report, for the top
define top_report
	for corner in slow fast; do \
	  $(call flow_make,naryn_corr) run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_report.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=report_$(3)_$$corner STAGE=$(1) \
	    PARASITICS=$(2) REPORT_FILE=$(TOP_DIR)/$(3)_$$corner.rpt > /dev/null || exit 1; \
	done
	for corner in slow fast; do sed -n '1,/scan_en/p' $(TOP_DIR)/$(3)_$$corner.rpt; done
endef

# Clock tree
# As in the partition, the tree and the skew schedule are built at the slow
# corner, and repair runs with both.
cts-naryn_corr: $(TOP_DIR)/cts.def

$(TOP_DIR)/cts.def: $(TOP_RESULTS)/3_place.odb $(TOP_INPUTS) \
    $(addprefix $(FLOW_DIR)/scripts/, top_cts_pre.tcl top_cts_post.tcl top_cts_repair.tcl top_report.tcl \
      top_fastroute.tcl)
	@[ -n "$(TOP_BAND_LATENCY)" ] || { echo "no clk_core latency in $(BAND_DIR)/views/corr_band_slow.latency"; exit 1; }
	rm -f $(TOP_RESULTS)/4_*
	$(call flow_make,naryn_corr) $(TOP_KEEP) cts CORNERS=slow \
	  TOP_BAND_LATENCY=$(TOP_BAND_LATENCY)
	$(call flow_make,naryn_corr) run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_cts_repair.tcl \
	  RUN_LOG_NAME_STEM=4_2_cts_repair > /dev/null
	STAGE=4_cts $(call flow_make,naryn_corr) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_def.tcl \
	  RUN_LOG_NAME_STEM=def_4_cts > /dev/null
	$(call top_report,4_cts,placement,cts)
	cp $(TOP_RESULTS)/4_cts.def $@

# Global route
# As for the partition, the stage stops on a gcell edge over capacity or on
# setup at the slow corner worse than TOP_GRT_SETUP_FLOOR (ps). Up to
# TOP_GRT_FREE_EDGES edges may stand one track over the adjusted capacity
# where the router reports free tracks on every one of them: at the mouths of
# the code tables' channels one such edge moved about from run to run as the
# adjustments there were lightened, and detailed routing shows whether the
# spot is really short.
TOP_GRT_SETUP_FLOOR ?= -20
TOP_GRT_FREE_EDGES ?= 4
grt-naryn_corr: $(TOP_DIR)/grt_slow.rpt

# The router writes a congestion report only where edges stay over capacity,
# so the old ones go first.
$(TOP_DIR)/grt_slow.rpt: $(TOP_DIR)/cts.def $(FLOW_DIR)/scripts/top_fastroute.tcl
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_RESULTS)/route.guide $(TOP_REPORTS)/congestion*.rpt
	$(call flow_make,naryn_corr) $(TOP_KEEP) grt
	$(call top_report,5_1_grt,global_routing,grt)
	edges=$$(cat $(TOP_REPORTS)/congestion_post_recover_power.rpt 2> /dev/null | grep -c "violation type"); \
	grep -q "stored no congestion markers.*congestion_post_recover_power.rpt, this route" \
	  $(TOP_DIR)/logs/asap7/naryn_corr/base/5_1_grt.log && edges=0; \
	echo "global route: $$edges gcell edges over capacity"; \
	free=$$(grep "GRT-9010" $(TOP_DIR)/logs/asap7/naryn_corr/base/5_1_grt.log | tail -1 \
	  | awk '/all have free tracks/ && $$3 == $$11 { print 1 }'); \
	free=$${free:-0}; \
	if [ $$edges -gt 0 ] && { [ $$free -eq 0 ] || [ $$edges -gt $(TOP_GRT_FREE_EDGES) ]; }; then \
	  rm $@; exit 1; fi
	awk '/setup WNS/ { if ($$3 < $(TOP_GRT_SETUP_FLOOR)) { print "setup WNS " $$3 " ps"; exit 1 } }' $@ \
	  || { rm $@; exit 1; }

# Detailed route, fill cells, GDS and picture
# Detailed routing takes the level's route threads. The GDS takes in the
# partition's own, build/corr_band/final.gds.
route-naryn_corr: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png $(TOP_DIR)/route_slow.rpt

$(TOP_RESULTS)/5_2_route_base.odb: $(TOP_DIR)/grt_slow.rpt
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_route.* \
	  $(TOP_RESULTS)/6_*
	$(call flow_make,naryn_corr) $(TOP_KEEP) NUM_CORES=$(call route_threads,naryn_corr) 5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@

eco-naryn_corr: $(TOP_DIR)/final.def

$(TOP_DIR)/final.def: $(TOP_RESULTS)/5_2_route_base.odb $(FLOW_DIR)/scripts/eco.tcl
	$(call eco_run,naryn_corr,$(TOP_KEEP))
	$(call flow_make,naryn_corr) $(TOP_KEEP) finish
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_DIR)/route_slow.rpt: $(TOP_DIR)/final.def
	$(call top_report,6_final,extraction,route)

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS_naryn_corr)" \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit $(FLOW_DIR)/scripts/picture.tcl \
	  > $(TOP_DIR)/final_picture.log 2>&1
