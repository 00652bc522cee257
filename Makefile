# Naryn-CORR build
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

.PHONY: all model check-model cases bench ci signoff clean-signoff handoff

all: model

# Reference model and test cases
model: check-model cases

check-model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Both levels to GDS, the sign-off command on each, and the project's own checks
signoff:
	bash scripts/signoff_all.sh

# Hand-off views of both routed levels in build/handoff: GDS, netlist, SPEF
# and SDC by mode for each level, the partition's LEF and Liberty views, the
# skew schedule, and the hold-buffer area of each level.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEFS_naryn_corr := $(BUILD)/corr_band/views/corr_band.lef
HANDOFF_LIBS_naryn_corr := $(BUILD)/corr_band/views/corr_band_slow.lib

handoff:
	set -e; for level in corr_band naryn_corr; do \
	  dir=$(HANDOFF)/$$level; results=$(BUILD)/$$level/results/asap7/$$level/base; \
	  mkdir -p $$dir; lefs=""; libs=""; \
	  if [ $$level = naryn_corr ]; then lefs=$(HANDOFF_LEFS_naryn_corr); libs=$(HANDOFF_LIBS_naryn_corr); fi; \
	  cp $(BUILD)/$$level/final.gds $$dir/$$level.gds; \
	  cp $$results/6_final.v $$dir/$$level.v; \
	  cp $$results/6_final.spef $$dir/$$level.spef; \
	  for mode in func shift; do \
	    HANDOFF_DEF=$(BUILD)/$$level/final.def HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$$dir/$$level.$$mode.sdc CHECK_LEFS="$$lefs" CHECK_LIBS="$$libs" \
	      openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $$dir/sdc_$$mode.log 2>&1 \
	      || { tail -3 $$dir/sdc_$$mode.log; exit 1; }; \
	  done; \
	  CHECK_DEF=$(BUILD)/$$level/final.def CHECK_LEFS="$$lefs" \
	    openroad -no_init -no_splash -threads 1 -exit scripts/check_hold_area.tcl \
	    | grep -E "^(FIGURE|PASS|FAIL)" > $$dir/hold_area.txt; \
	done
	cp $(BUILD)/corr_band/views/corr_band.lef $(BUILD)/corr_band/views/corr_band_*.lib $(HANDOFF)/corr_band/
	cp constraints/skew_schedule.tcl $(HANDOFF)/
	ls -R $(HANDOFF)

-include tools/tools.mk
-include flow/flow.mk
-include tools/sim.mk
