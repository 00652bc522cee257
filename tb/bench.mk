# Bench probe: the twelve runs in Verilator at another clk_core period,
# outside sign-off and CI. PROBE_PERIOD_NS=1.0 runs them at 1 GHz.

BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROBE_PERIOD_NS ?= 0.909
PROBE_SMP_NS ?= 8.0
PROBE_THREADS ?= 4
PROBE_TIMEOUT_S ?= 300
PROBE_DIR ?= $(BENCH_ROOT)/build/bench_probe
PROBE_RUNS ?= workload smoke memcode lfsr_wrap offsets history dump_stall axi host_writes \
  full_code resets adc_stop

# The clock gate instantiates a kit cell, so the kit's sequential models are compiled in
PROBE_CELL_DIR ?= $(or $(ASAP7_MODEL_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell)
PROBE_CELLS := $(firstword $(wildcard $(PROBE_CELL_DIR)/asap7sc7p5t_SEQ_RVT_*.v))

PROBE_SOURCES := $(wildcard $(BENCH_ROOT)/rtl/*.sv $(BENCH_ROOT)/macros/*.sv $(BENCH_ROOT)/tb/*.sv)
PROBE_BIN := $(PROBE_DIR)/obj/Vnaryn_corr_tb
PROBE_OUT := $(PROBE_DIR)/clk_core_$(PROBE_PERIOD_NS)ns

.PHONY: bench-probe

$(PROBE_BIN): $(PROBE_SOURCES)
	@test -n "$(PROBE_CELLS)" || { echo "bench-probe: no sequential cell models in $(PROBE_CELL_DIR)"; exit 1; }
	@mkdir -p $(PROBE_DIR)
	cd $(BENCH_ROOT) && TMPDIR=/tmp verilator --binary --timing -Wno-fatal -j $(PROBE_THREADS) \
	  --top-module naryn_corr_tb --Mdir $(PROBE_DIR)/obj \
	  $(PROBE_CELLS) rtl/*.sv macros/*.sv tb/*.sv > $(PROBE_DIR)/build.log 2>&1 \
	  || { tail -20 $(PROBE_DIR)/build.log; rm -f $@; exit 1; }

# A run passes only with BENCH PASS, no BENCH FAIL, no error and exit 0. A run
# that crashes, times out or ends without either line is a failure.
bench-probe: $(PROBE_BIN)
	@mkdir -p $(PROBE_OUT); rm -f $(PROBE_OUT)/*.log $(PROBE_OUT)/summary.txt; passed=0; total=0; \
	for run in $(PROBE_RUNS); do \
	  log=$(PROBE_OUT)/$$run.log; total=$$((total + 1)); \
	  (cd $(BENCH_ROOT) && timeout $(PROBE_TIMEOUT_S) $(PROBE_BIN) +test=$$run \
	    +period_ns=$(PROBE_PERIOD_NS) +smp_ns=$(PROBE_SMP_NS)) > $$log 2>&1; status=$$?; \
	  if grep -qx "BENCH FAIL" $$log; then verdict=FAIL; \
	  elif ! grep -qx "BENCH PASS" $$log; then verdict=NO_VERDICT; \
	  elif [ $$status -ne 0 ] || grep -q "%Error" $$log; then verdict=FAIL; \
	  else verdict=PASS; passed=$$((passed + 1)); fi; \
	  first=$$(grep -m1 -E "^[0-9.]+ ns: |%Error|AXI protocol" $$log); \
	  [ $$status -eq 124 ] && first="timed out after $(PROBE_TIMEOUT_S) s"; \
	  printf '%-12s %-10s %s\n' $$run $$verdict "$$first" | tee -a $(PROBE_OUT)/summary.txt; \
	done; \
	echo "bench-probe: $$passed of $$total runs passed, clk_core $(PROBE_PERIOD_NS) ns, clk_smp $(PROBE_SMP_NS) ns" \
	  | tee -a $(PROBE_OUT)/summary.txt; \
	[ $$passed -eq $$total ]
