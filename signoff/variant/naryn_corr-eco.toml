# Release 1.3: the metal-only ECO on release 1.2's routed top
name = "naryn_corr-eco"
design = "designs/naryn_corr-eco.json"

# The patched netlist is proved against the synthesis of the patched RTL.
[files]
synth = "build/eco/synth/naryn_corr/naryn_corr.v"
def = "build/eco/naryn_corr/final.def"
gds = "build/eco/naryn_corr/final.gds"

# Band partition after its own ECO, signed off before the top
[[macro]]
name = "corr_band"
lef = "build/eco/corr_band/views/corr_band.lef"
gds = "build/eco/corr_band/final.gds"
report = "build/signoff_run/corr_band-eco/report.json"
lib = { slow = "build/eco/corr_band/views/corr_band_slow.lib", typical = "build/eco/corr_band/views/corr_band_typical.lib", fast = "build/eco/corr_band/views/corr_band_fast.lib" }
model = [
  "macros/fakeregfile_128x64.sv",
  "macros/fakeram7_64x256.sv",
  "build/eco/src/rtl/cdc_sync.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/lane_offsets.sv",
  "build/eco/src/rtl/carrier_nco.sv",
  "build/eco/src/rtl/carrier_wipe.sv",
  "build/eco/src/rtl/code_nco.sv",
  "build/eco/src/rtl/code_gen.sv",
  "build/eco/src/rtl/replica_gen.sv",
  "build/eco/src/rtl/tap_accum.sv",
  "build/eco/src/rtl/epoch_latch.sv",
  "build/eco/src/rtl/chan_datapath.sv",
  "build/eco/src/rtl/smp_ingress.sv",
  "build/eco/src/rtl/smp_bank.sv",
  "build/eco/src/rtl/bank_tracker.sv",
  "build/eco/src/rtl/band_regs.sv",
  "build/eco/src/rtl/chan_state.sv",
  "build/eco/src/rtl/chan_accum.sv",
  "build/eco/src/rtl/chan_prefetch.sv",
  "build/eco/src/rtl/chan_sequencer.sv",
  "build/eco/src/rtl/cmd_port.sv",
  "build/eco/src/rtl/fetch_port.sv",
  "build/eco/src/rtl/result_port.sv",
  "build/eco/src/rtl/corr_band.sv",
]

[frozen]
start = "build/naryn_corr/final.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]

# Frozen figures
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edits move four pins between four nets
[[goal]]
figure = "nets_rerouted"
max = 4
