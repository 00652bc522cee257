# Release 1.2's layout, with release 1.2's partition
design = "designs/naryn_corr.json"

[files]
synth = "build/synth/naryn_corr/naryn_corr.v"
def = "build/naryn_corr/final.def"
gds = "build/naryn_corr/final.gds"

# Band partition, hardened once and placed four times
[[macro]]
name = "corr_band"
lef = "$band_views/corr_band.lef"
gds = "build/corr_band/final.gds"
report = "build/signoff_run/corr_band/report.json"
lib = { slow = "$band_views/corr_band_slow.lib", typical = "$band_views/corr_band_typical.lib", fast = "$band_views/corr_band_fast.lib" }
model = [
  "macros/fakeregfile_128x64.sv",
  "macros/fakeram7_64x256.sv",
  "rtl/cdc_sync.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/lane_offsets.sv",
  "rtl/carrier_nco.sv",
  "rtl/carrier_wipe.sv",
  "rtl/code_nco.sv",
  "rtl/code_gen.sv",
  "rtl/replica_gen.sv",
  "rtl/tap_accum.sv",
  "rtl/epoch_latch.sv",
  "rtl/chan_datapath.sv",
  "rtl/smp_ingress.sv",
  "rtl/smp_bank.sv",
  "rtl/bank_tracker.sv",
  "rtl/band_regs.sv",
  "rtl/chan_state.sv",
  "rtl/chan_accum.sv",
  "rtl/chan_prefetch.sv",
  "rtl/chan_sequencer.sv",
  "rtl/cmd_port.sv",
  "rtl/fetch_port.sv",
  "rtl/result_port.sv",
  "rtl/corr_band.sv",
]
