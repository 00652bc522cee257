# Simulation checks in Poppy

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_ROOT)/build
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_ENV = SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) PYTHON=$(or $(PYTHON),python3)

.PHONY: scan-corr_band scan-corr_band-doctored scan-naryn_corr scan-naryn_corr-doctored \
  xcheck xcheck-doctored epoch-history

# Scan shift through every chain of the routed partition
SCAN_NETLIST_corr_band ?= $(SIM_ROOT)/build/signoff_run/corr_band/layout/final.v
SCAN_DIR ?= $(SIM_BUILD)/scan

scan-corr_band:
	$(SIM_ENV) $(SIM_ROOT)/tools/scan_shift.sh $(SCAN_NETLIST_corr_band) $(SCAN_DIR)/corr_band

# Each doctored copy must fail. A cut or a swap is refused by the chain tracer,
# so the bench also runs it against the real netlist's chain table.
SCAN_FAULTS := cut swap gate enable

scan-corr_band-doctored: scan-corr_band
	@set -e; for fault in $(SCAN_FAULTS); do \
	  work=$(SCAN_DIR)/doctored/$$fault; mkdir -p $$work; \
	  $(or $(PYTHON),python3) $(SIM_ROOT)/tests/scan/doctor_netlist.py $$fault \
	    $(SCAN_NETLIST_corr_band) -o $$work/doctored.v; \
	  if $(SIM_ENV) $(SIM_ROOT)/tools/scan_shift.sh $$work/doctored.v $$work/traced; then \
	    echo "scan-corr_band-doctored: $$fault passed"; exit 1; fi; \
	  if $(SIM_ENV) $(SIM_ROOT)/tools/scan_shift.sh $$work/doctored.v $$work/real_table \
	       $(SCAN_DIR)/corr_band/chains.txt; then \
	    echo "scan-corr_band-doctored: $$fault passed the bench"; exit 1; fi; \
	  echo "scan-corr_band-doctored: $$fault caught"; \
	done

# Scan shift through every chain of the routed top and its four partitions
SCAN_NETLIST_naryn_corr ?= $(SIM_ROOT)/build/signoff_run/naryn_corr/layout/final.v

scan-naryn_corr:
	$(SIM_ENV) $(SIM_ROOT)/tools/top_scan_shift.sh $(SCAN_NETLIST_naryn_corr) \
	  $(SCAN_NETLIST_corr_band) $(SCAN_DIR)/naryn_corr

# Only the top netlist is doctored. Each copy must be refused by the chain
# tracer and, against the real table, fail in the bench with a verdict, so
# that a copy that does not compile is not taken as caught.
TOP_SCAN_FAULTS := top-cut top-swap-out top-swap-in top-gate top-enable

scan-naryn_corr-doctored: scan-naryn_corr
	@set -e; for fault in $(TOP_SCAN_FAULTS); do \
	  work=$(SCAN_DIR)/naryn_corr-doctored/$$fault; mkdir -p $$work; \
	  $(or $(PYTHON),python3) $(SIM_ROOT)/tests/scan/doctor_netlist.py $$fault \
	    $(SCAN_NETLIST_naryn_corr) --partition $(SCAN_NETLIST_corr_band) -o $$work/doctored.v; \
	  if $(SIM_ENV) $(SIM_ROOT)/tools/top_scan_shift.sh $$work/doctored.v \
	       $(SCAN_NETLIST_corr_band) $$work/traced > $$work/traced.log 2>&1; then \
	    echo "scan-naryn_corr-doctored: $$fault passed"; exit 1; fi; \
	  grep "^top_scan_chains: " $$work/traced.log \
	    || { echo "scan-naryn_corr-doctored: $$fault was not refused by the tracer"; exit 1; }; \
	  if $(SIM_ENV) $(SIM_ROOT)/tools/top_scan_shift.sh $$work/doctored.v \
	       $(SCAN_NETLIST_corr_band) $$work/real_table $(SCAN_DIR)/naryn_corr/chains.txt \
	       > $$work/real_table.log 2>&1; then \
	    echo "scan-naryn_corr-doctored: $$fault passed the bench"; exit 1; fi; \
	  grep -q "^SCAN FAIL" $$work/real_table/sim.log \
	    || { echo "scan-naryn_corr-doctored: $$fault gave no bench verdict"; exit 1; }; \
	  grep -E "^SCAN FAIL| [1-9][0-9]* mismatches$$" $$work/real_table/sim.log; \
	  echo "scan-naryn_corr-doctored: $$fault caught"; \
	done

# Four-state run of the RTL bench
XCHECK_TEST ?= axi
XCHECK_DIR ?= $(SIM_BUILD)/xcheck

xcheck:
	$(SIM_ENV) XCHECK_TEST=$(XCHECK_TEST) $(SIM_ROOT)/tools/xcheck.sh $(XCHECK_DIR)/rtl

# The AXI slave without the reset of bvalid must fail.
xcheck-doctored:
	mkdir -p $(XCHECK_DIR)/doctored
	sed '0,/s_axi_bvalid <= 1.b0;/{//d}' $(SIM_ROOT)/rtl/axi_regfile.sv \
	  > $(XCHECK_DIR)/doctored/axi_regfile.sv
	! cmp -s $(SIM_ROOT)/rtl/axi_regfile.sv $(XCHECK_DIR)/doctored/axi_regfile.sv
	if $(SIM_ENV) XCHECK_TEST=$(XCHECK_TEST) $(SIM_ROOT)/tools/xcheck.sh $(XCHECK_DIR)/doctored/run \
	     rtl/axi_regfile.sv=$(XCHECK_DIR)/doctored/axi_regfile.sv; then \
	  echo "xcheck-doctored: passed without the bvalid reset"; exit 1; fi
	grep -q "bvalid x" $(XCHECK_DIR)/doctored/run/sim.log
	@echo "xcheck-doctored: caught"

# Epoch strobe and history path through the wrap of the epoch number
EPOCH_HISTORY_DIR ?= $(SIM_BUILD)/epoch_history

epoch-history:
	$(SIM_ENV) $(SIM_ROOT)/tools/epoch_history.sh $(EPOCH_HISTORY_DIR)
