# Views of the routed top and the hand-off of both levels

# Views of the routed top, one corner a session, as for the partition
.PHONY: views-naryn_corr handoff

views-naryn_corr: $(TOP_DIR)/views/naryn_corr.lef

$(TOP_DIR)/views/naryn_corr.lef: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
    $(FLOW_DIR)/scripts/top_views.tcl $(SDC_naryn_corr)
	mkdir -p $(TOP_DIR)/views
	rm -f $(TOP_DIR)/views/naryn_corr*
	for corner in slow typical fast; do \
	  $(call flow_make,naryn_corr) $(TOP_KEEP) NUM_CORES=1 run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(TOP_DIR)/views \
	    > /dev/null || exit 1; \
	  [ -s $(TOP_DIR)/views/naryn_corr_$$corner.lib ] \
	    || { echo "no $$corner view, see $(TOP_DIR)/logs/asap7/naryn_corr/base/views_$$corner.log"; exit 1; }; \
	done

# Hand-off of both routed levels in build/handoff, each view read back once.
# A read-back that fails is listed in the manifest and fails the target
# after the manifest is written. Each mode gets one SDC for every corner,
# resolved in openroad, because sign-off picks the reference register of
# each port budget again at each corner and leaves the macros out of it.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SCRATCH ?= $(BUILD_DIR)/handoff_scratch
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LEVELS := corr_band naryn_corr
HANDOFF_RELEASE := 1.4
signoff_out = $(BUILD_DIR)/signoff_run/$(1)

# handoff_copy SOURCE TARGET LEVEL MODE-OR-CORNER: a copy, noted for the manifest
handoff_copy = cp $(1) $(HANDOFF_DIR)/$(2) && printf '%s\t%s\t%s\t%s\n' $(2) $(3) $(4) $(1) >> $(HANDOFF_SCRATCH)/sources.tsv

handoff: $(TOP_DIR)/views/naryn_corr.lef
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SCRATCH)
	mkdir -p $(HANDOFF_DIR)/corr_band $(HANDOFF_DIR)/naryn_corr $(HANDOFF_DIR)/checks $(HANDOFF_SCRATCH)
	: > $(HANDOFF_SCRATCH)/sources.tsv
	@echo "views"
	$(call handoff_copy,$(BAND_DIR)/final.gds,corr_band/corr_band.gds,corr_band,-)
	for level in $(HANDOFF_LEVELS); do \
	  $(call handoff_copy,$(call signoff_out,$$level)/layout/final.v,$$level/$$level.v,$$level,-) || exit 1; \
	  for corner in SS FF; do \
	    $(call handoff_copy,$(call signoff_out,$$level)/parasitics/$$corner.spef,$$level/$$level.$$corner.spef,$$level,$$corner) \
	      || exit 1; \
	  done; \
	done
	for level in $(HANDOFF_LEVELS); do \
	  for view in $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib; do \
	    corner=$${view#$${level}_}; corner=$${corner%.lib}; [ $$view = $$level.lef ] && corner=-; \
	    $(call handoff_copy,$(BUILD_DIR)/$$level/views/$$view,$$level/$$view,$$level,$$corner) || exit 1; \
	  done; \
	done
	$(call handoff_copy,$(NARYN_ROOT)/constraints/skew_schedule.tcl,skew_schedule.tcl,both,-)
	@echo "top GDS with the partitions"
	$(HANDOFF_PYTHON) $(NARYN_ROOT)/scripts/handoff_gds.py --top $(TOP_DIR)/final.gds --partition $(BAND_DIR)/final.gds \
	  --out $(HANDOFF_DIR)/naryn_corr/naryn_corr.gds > $(HANDOFF_SCRATCH)/gds_naryn_corr.log 2>&1 \
	  || { cat $(HANDOFF_SCRATCH)/gds_naryn_corr.log; exit 1; }
	grep "^GDS " $(HANDOFF_SCRATCH)/gds_naryn_corr.log
	printf '%s\t%s\t%s\t%s\n' naryn_corr/naryn_corr.gds naryn_corr - "$(TOP_DIR)/final.gds with $(BAND_DIR)/final.gds" \
	  >> $(HANDOFF_SCRATCH)/sources.tsv
	@echo "SDC by mode and corner"
	for level in $(HANDOFF_LEVELS); do \
	  for corner in SS TT FF; do \
	    role=slow; spef=SS; \
	    [ $$corner = TT ] && role=typical; \
	    [ $$corner = FF ] && role=fast && spef=FF; \
	    libs=""; lefs=""; \
	    [ $$level = naryn_corr ] && libs=$(HANDOFF_DIR)/corr_band/corr_band_$$role.lib && lefs=$(HANDOFF_DIR)/corr_band/corr_band.lef; \
	    for mode in func shift; do \
	      sdc=$$level/$$level.$$mode.$$corner.sdc; log=$(HANDOFF_SCRATCH)/sdc_$${level}_$${mode}_$$corner.log; \
	      CHECK_LIBS="$$libs" CHECK_LEFS="$$lefs" HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_NETLIST=$(HANDOFF_DIR)/$$level/$$level.v HANDOFF_SPEF=$(HANDOFF_DIR)/$$level/$$level.$$spef.spef \
	      HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_SDC=$(HANDOFF_DIR)/$$sdc \
	        $(HANDOFF_OPENROAD) $(NARYN_ROOT)/scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	      printf '%s\t%s\t%s\t%s\n' $$sdc $$level "$$mode at $$corner" constraints/$$level.sdc >> $(HANDOFF_SCRATCH)/sources.tsv; \
	    done; \
	  done; \
	done
	@echo "hold-buffer area"
	for level in $(HANDOFF_LEVELS); do \
	  lefs=""; [ $$level = naryn_corr ] && lefs=$(BAND_DIR)/views/corr_band.lef; \
	  CHECK_DEF=$(BUILD_DIR)/$$level/final.def CHECK_LEFS="$$lefs" \
	    openroad -no_init -no_splash -threads 1 -exit $(NARYN_ROOT)/scripts/check_hold_area.tcl \
	    > $(HANDOFF_SCRATCH)/hold_area_$$level.log 2>&1; \
	  grep -E "^(FIGURE|PASS|FAIL)" $(HANDOFF_SCRATCH)/hold_area_$$level.log > $(HANDOFF_DIR)/$$level/hold_area.txt; \
	  grep -q "^FIGURE" $(HANDOFF_DIR)/$$level/hold_area.txt || { cat $(HANDOFF_DIR)/$$level/hold_area.txt; exit 1; }; \
	  printf '%s\t%s\t%s\t%s\n' $$level/hold_area.txt $$level - $(BUILD_DIR)/$$level/final.def >> $(HANDOFF_SCRATCH)/sources.tsv; \
	done
	@echo "spare cells"
	for level in $(HANDOFF_LEVELS); do \
	  lefs=""; [ $$level = naryn_corr ] && lefs=$(BAND_DIR)/views/corr_band.lef; \
	  CHECK_DEF=$(BUILD_DIR)/$$level/final.def CHECK_LEFS="$$lefs" CHECK_LIST=$(HANDOFF_DIR)/$$level/spares.tsv \
	    openroad -no_init -no_splash -threads 1 -exit $(NARYN_ROOT)/scripts/list_spares.tcl \
	    > $(HANDOFF_SCRATCH)/spares_$$level.log 2>&1 || { tail -3 $(HANDOFF_SCRATCH)/spares_$$level.log; exit 1; }; \
	  printf '%s\t%s\t%s\t%s\n' $$level/spares.tsv $$level - $(BUILD_DIR)/$$level/final.def >> $(HANDOFF_SCRATCH)/sources.tsv; \
	done
	@echo "read-backs"
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_PYTHON) $(NARYN_ROOT)/scripts/check_handoff_lef.py --lef $(HANDOFF_DIR)/$$level/$$level.lef \
	    --gds $(HANDOFF_DIR)/$$level/$$level.gds --cell $$level > $(HANDOFF_DIR)/checks/lef_$$level.log 2>&1; \
	  CHECK_LEVEL=$$level HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	    $(HANDOFF_STA) $(NARYN_ROOT)/scripts/check_handoff_lib.tcl > $(HANDOFF_DIR)/checks/lib_$$level.log 2>&1; \
	  CHECK_LEVEL=$$level HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	    CHECK_REPORT=$(call signoff_out,$$level)/report.json \
	    $(HANDOFF_STA) $(NARYN_ROOT)/scripts/check_handoff_sdc.tcl > $(HANDOFF_DIR)/checks/sdc_$$level.log 2>&1; \
	  grep -h -E "^(PASS|FAIL)" $(HANDOFF_DIR)/checks/*_$$level.log; \
	done; true
	$(PYTHON) $(NARYN_ROOT)/scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --root $(NARYN_ROOT) \
	  --sources $(HANDOFF_SCRATCH)/sources.tsv --run "$(HANDOFF_RUN)" --levels "$(HANDOFF_LEVELS)" \
	  --release $(HANDOFF_RELEASE)
