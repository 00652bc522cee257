# Simulation checks in Poppy

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_ROOT)/build
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_ENV = SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) PYTHON=$(or $(PYTHON),python3)

.PHONY: scan-corr_band scan-corr_band-doctored xcheck xcheck-doctored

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
