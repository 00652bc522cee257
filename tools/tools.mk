# Tool commands and settings for the flow

NARYN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(NARYN_ROOT)/build

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# Commands
SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= /usr/local/bin/eqcheck
PICTURE_EXE ?= /usr/local/bin/openroad

# Hold repair of the ECO stage: only the ends that miss their margin. Without
# this the router pads ends that meet the margin narrowly as well, which gave
# 454 more hold cells in the partition (run route-5) beyond the margins
# measured against sign-off.
export ECO_HOLD_REPAIR_ARGS := -hold_missed_only

# Estimates from the extraction rules in the tree stage, where the skew groups
# and memories are landed on trial routes (tools/hooks/estimate_rules.tcl)
export ESTIMATE_RULES_TCL := $(NARYN_ROOT)/tools/hooks/estimate_rules.tcl

# Thread budget: synthesis runs may go side by side. The layout's threads
# are set by level in flow/flow.mk.
SYNTH_THREADS ?= 4

# Slow corner libraries for synthesis
SYNTH_VTS := L R SL
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# The macro views are in ns and pF, so they go after the cells, which set ps and fF.
SYNTH_MACRO_LIBS_corr_band := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
SYNTH_MACRO_LIBS_naryn_corr := $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib

SYNTH_BLACKBOXES_corr_band := fakeregfile_128x64 fakeram7_64x256
SYNTH_BLACKBOXES_naryn_corr := fakeram7_256x256 fakeram_256x128 corr_band

SYNTH_PARAMS_corr_band := LANES=8
SYNTH_PARAMS_naryn_corr :=

# Flops without a scan twin, latches, and the platform's crowded cells stay out.
# Of the clock gates only the one that synthesis infers is free.
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* \
  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  *x1p*_ASAP7* *xp*_ASAP7*

SYNTH_SCRIPT := $(NARYN_ROOT)/tools/synth.tcl
SYNTH_SOURCES ?= $(wildcard $(NARYN_ROOT)/rtl/*.sv) $(wildcard $(NARYN_ROOT)/macros/*.sv)
SYNTH_SDC_corr_band ?= $(NARYN_ROOT)/constraints/corr_band.sdc
SYNTH_SDC_naryn_corr ?= $(NARYN_ROOT)/constraints/naryn_corr.sdc

# synth_run TOP: netlist and reports in $(BUILD_DIR)/synth/TOP
define synth_run
	mkdir -p $(BUILD_DIR)/synth/$(1)
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS_$(1))" \
	SYNTH_TECH_LEF="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_PARAMS="$(SYNTH_PARAMS_$(1))" \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" \
	SYNTH_SDC="$(SYNTH_SDC_$(1))" \
	SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_EXE) --run-record $(BUILD_DIR)/synth/$(1)/run.json \
	  $(SYNTH_SCRIPT) $(1) $(BUILD_DIR)/synth/$(1) \
	  > $(BUILD_DIR)/synth/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/synth/$(1)/synth.log; exit 1; }
	grep -E " cells$$" $(BUILD_DIR)/synth/$(1)/cells.rpt
endef

# equiv_run TOP NETLIST: the netlist against the RTL, with scan_en held at 0
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_CLOCKS_corr_band := clk_core, clk_smp
EQUIV_CLOCKS_naryn_corr := clk_core, clk_cfg, clk_smp0, clk_smp1, clk_smp2, clk_smp3

define equiv_run
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_PARAMS="$(SYNTH_PARAMS_$(1))" \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(1))" \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	SYNTH_DIR=$(BUILD_DIR)/synth/$(1) \
	$(NARYN_ROOT)/tools/hooks/equiv.sh $(1) $(2) $(BUILD_DIR)/$(1)/eqcheck$(3)
endef

# Equivalence of a synthesized netlist with an earlier release's RTL, with each
# memory as a recorder of its enabled edges (tools/hooks/memory_shells.sv)
EQUIV_RELEASE_COMMIT ?= 5c91f0e
EQUIV_RELEASE_DIR ?= $(BUILD_DIR)/equiv_release
EQUIV_RELEASE_WALL_S ?= 900
equiv_release_netlist = $(or $(NETLIST),$(BUILD_DIR)/synth/$(1)/$(1).v)

# Two memories of one clock trade their gate enables in the doctored copy.
EQUIV_RELEASE_SWAP_corr_band := u_state.u_clock_gate.u_icg u_accum.u_clock_gate.u_icg
EQUIV_RELEASE_SWAP_naryn_corr := g_table[0].u_table.u_clock_gate.u_icg g_history[0].u_bank.u_clock_gate.u_icg

# equiv_release_run TOP NETLIST WORK_DIR
define equiv_release_run
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) TMPDIR=/tmp \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_PARAMS="$(SYNTH_PARAMS_$(1))" \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(1))" \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_RELEASE_WALL_S) \
	$(NARYN_ROOT)/tools/hooks/equiv_release.sh $(1) $(2) $(EQUIV_RELEASE_COMMIT) $(3)
endef

EQUIV_RELEASE_LEVELS := corr_band naryn_corr

.PHONY: $(foreach level,$(EQUIV_RELEASE_LEVELS),equiv-release-$(level) equiv-release-$(level)-doctored)

$(EQUIV_RELEASE_LEVELS:%=equiv-release-%): equiv-release-%:
	$(call equiv_release_run,$*,$(call equiv_release_netlist,$*),$(EQUIV_RELEASE_DIR)/$*)

# The doctored copy has to fail with a difference (exit 1) at a memory's
# recorder, not with a refusal or no answer.
$(EQUIV_RELEASE_LEVELS:%=equiv-release-%-doctored): equiv-release-%-doctored:
	mkdir -p $(EQUIV_RELEASE_DIR)/$*-doctored
	$(or $(PYTHON),python3) $(NARYN_ROOT)/tools/hooks/swap_gate_pins.py \
	  $(call equiv_release_netlist,$*) ENA $(EQUIV_RELEASE_SWAP_$*) \
	  -o $(EQUIV_RELEASE_DIR)/$*-doctored/$*.v
	$(call equiv_release_run,$*,$(EQUIV_RELEASE_DIR)/$*-doctored/$*.v,$(EQUIV_RELEASE_DIR)/$*-doctored/check); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-release-$*-doctored: exit $$status, not a difference"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_RELEASE_DIR)/$*-doctored/check/run.log
	grep -q "Found difference for PO: .*\.u_pins\." $(EQUIV_RELEASE_DIR)/$*-doctored/check/run.log
	@echo "equiv-release-$*-doctored: caught"
