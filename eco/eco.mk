# Metal-only ECO on a routed release

# A metal-only release keeps its base's routed databases and changes only
# wiring and the use of spare cells. ECO_EDITS names a folder that holds one
# edit script a level (corr_band_edits.tcl, naryn_corr_edits.tcl), written
# with the procedures of eco_edit.tcl. Sign-off then needs a configuration of
# its own with a [frozen] table, as doc/integration.rst describes.
ECO_DIR := $(BUILD_DIR)/eco
ECO_EDITS ?=

# Metal-only ECO on each level's routed base, in the flow variant "eco"
# eco_layout LEVEL: edits, routing of the changed nets alone, the spliced
# layout, then the flow's final report and GDS. The results stand in
# build/LEVEL/results/asap7/LEVEL/eco and are copied to build/eco/LEVEL.
ECO_SCRIPTS := $(addprefix $(NARYN_ROOT)/eco/, eco_edit.tcl eco_route.tcl splice_def.py eco_load.tcl)
eco_results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/eco
ECO_FLOW_ARGS_corr_band :=
ECO_FLOW_ARGS_naryn_corr = $(TOP_KEEP) BAND_VIEWS_DIR=$(ECO_DIR)/corr_band/views \
  BAND_GDS=$(ECO_DIR)/corr_band/final.gds

define eco_layout
	@[ -n "$(ECO_EDITS)" ] && [ -f $(ECO_EDITS)/$(1)_edits.tcl ] \
	  || { echo "ECO_EDITS must name a folder with $(1)_edits.tcl"; exit 1; }
	rm -rf $(call eco_results,$(1)) $(ECO_DIR)/$(1)/final.*
	mkdir -p $(call eco_results,$(1)) $(ECO_DIR)/$(1)
	$(call flow_make,$(1)) $(ECO_FLOW_ARGS_$(1)) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(NARYN_ROOT)/eco/eco_edit.tcl RUN_LOG_NAME_STEM=eco_1_edit \
	  ECO_BASE_ODB=$(call results,$(1))/6_final.odb ECO_EDITS=$(abspath $(ECO_EDITS))/$(1)_edits.tcl \
	  ECO_CHANGED_NETS=$(ECO_DIR)/$(1)/changed_nets.txt ECO_EDITED_DEF=$(ECO_DIR)/$(1)/edited.def \
	  ECO_USED_SPARES=$(ECO_DIR)/$(1)/used_spares.txt \
	  > $(ECO_DIR)/$(1)/eco_1_edit.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/eco_1_edit.log; exit 1; }
	$(call flow_make,$(1)) $(ECO_FLOW_ARGS_$(1)) FLOW_VARIANT=eco NUM_CORES=$(call route_threads,$(1)) run \
	  RUN_SCRIPT=$(NARYN_ROOT)/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route ECO_EXTRA_LEFS= \
	  ECO_CHANGED_NETS=$(ECO_DIR)/$(1)/changed_nets.txt ECO_EDITED_DEF=$(ECO_DIR)/$(1)/edited.def \
	  ECO_ROUTED_DEF=$(ECO_DIR)/$(1)/routed.def \
	  > $(ECO_DIR)/$(1)/eco_2_route.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/eco_2_route.log; exit 1; }
	$(PYTHON) $(NARYN_ROOT)/eco/splice_def.py --edited $(ECO_DIR)/$(1)/edited.def \
	  --routed $(ECO_DIR)/$(1)/routed.def --nets $(ECO_DIR)/$(1)/changed_nets.txt \
	  -o $(ECO_DIR)/$(1)/patched.def
	$(call flow_make,$(1)) $(ECO_FLOW_ARGS_$(1)) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(NARYN_ROOT)/eco/eco_load.tcl RUN_LOG_NAME_STEM=eco_3_load \
	  ECO_PATCHED_DEF=$(ECO_DIR)/$(1)/patched.def \
	  > $(ECO_DIR)/$(1)/eco_3_load.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/eco_3_load.log; exit 1; }
	cp $(call results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_1_fill.sdc
	cp $(call results,$(1))/6_final.sdc $(call eco_results,$(1))/6_final.sdc
	$(call flow_make,$(1)) $(ECO_FLOW_ARGS_$(1)) FLOW_VARIANT=eco do-6_report do-gds \
	  > $(ECO_DIR)/$(1)/eco_4_finish.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/eco_4_finish.log; exit 1; }
	cp $(call eco_results,$(1))/6_final.gds $(ECO_DIR)/$(1)/final.gds
	PICTURE_DEF=$(call eco_results,$(1))/6_final.def PICTURE_PNG=$(ECO_DIR)/$(1)/eco.png \
	PICTURE_NETS=$(ECO_DIR)/$(1)/changed_nets.txt PICTURE_FOCUS='$(ECO_PICTURE_FOCUS_$(1))' \
	PICTURE_LEFS="$(PICTURE_LEFS_$(1):$(BAND_DIR)/views/%=$(ECO_DIR)/corr_band/views/%)" \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit $(FLOW_DIR)/scripts/eco_picture.tcl \
	  > $(ECO_DIR)/$(1)/eco_picture.log 2>&1 || { tail -5 $(ECO_DIR)/$(1)/eco_picture.log; exit 1; }
	cp $(call eco_results,$(1))/6_final.def $(ECO_DIR)/$(1)/final.def
endef

# The picture frames the new nets in the partition, since the reset nets that
# the edits touch span most of it.
ECO_PICTURE_FOCUS_corr_band := eco_*
ECO_PICTURE_FOCUS_naryn_corr := *

.PHONY: metal-eco-corr_band metal-eco-naryn_corr metal-eco-views-corr_band

metal-eco-corr_band: $(ECO_DIR)/corr_band/final.def
metal-eco-naryn_corr: $(ECO_DIR)/naryn_corr/final.def

$(ECO_DIR)/corr_band/final.def: $(BAND_DIR)/final.def $(wildcard $(ECO_EDITS)/corr_band_edits.tcl) $(ECO_SCRIPTS)
	$(call eco_layout,corr_band)

$(ECO_DIR)/naryn_corr/final.def: $(TOP_DIR)/final.def $(ECO_DIR)/corr_band/views/corr_band.lef \
    $(wildcard $(ECO_EDITS)/naryn_corr_edits.tcl) $(ECO_SCRIPTS)
	$(call eco_layout,naryn_corr)

# Views of the patched partition for the top's ECO, one corner a session as
# for the base
metal-eco-views-corr_band: $(ECO_DIR)/corr_band/views/corr_band.lef

$(ECO_DIR)/corr_band/views/corr_band.lef: $(ECO_DIR)/corr_band/final.def $(FLOW_DIR)/scripts/band_views.tcl
	mkdir -p $(ECO_DIR)/corr_band/views
	for corner in slow typical fast; do \
	  $(call flow_make,corr_band) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/band_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(ECO_DIR)/corr_band/views \
	    > /dev/null || exit 1; \
	done
