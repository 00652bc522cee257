include = "signoff/naryn_corr.limits.toml"
design = "designs/naryn_corr.json"

# clk_cfg is clk_core divided by two at the PLL, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# Views of the routed partition; an early run may take the placed one's
# (-D band_views=build/corr_band/abstract)
[vars]
band_views = "build/corr_band/views"

[files]
synth = "build/synth/naryn_corr/naryn_corr.v"
def = "build/naryn_corr/final.def"
gds = "build/naryn_corr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/naryn_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naryn_corr.sdc"]

# Raw resets arrive at the clock edge and are bounded by set_max_delay
[[timing.port]]
name = "rst_*"
input_pct = [0.0, 0.0]

# Scan ports, and every port in shift, where budgets scale with the period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

# Memories of the top and of the partitions
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Crossings
# The sample clocks reach only the partitions, whose crossings are judged at
# their own level. The top's own crossings are its resets.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp*_n"]
to = ["u_band*.rst_core_n", "u_band*.rst_smp_n"]
modes = ["func"]
reason = "each partition takes its raw resets and synchronizes them itself; the partition's own crossing check proves those synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released by two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp*_n"]
modes = ["shift"]
reason = "resets are held inactive by the tester during shift"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# Host address bits and protection that the slave does not read
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "accesses are whole 32-bit words, so the two byte-address bits select nothing, and the registers grant every protection type alike"

# The workload run spends about half its time in host setup over AXI, so its
# average is not the operating power. Power is counted from the start of the
# first sample block to the end of the last one over the four bands, as found
# by tools/power_window.sh.
[power]
from_ns = 62694.0
to_ns = 110265.0

# Release 1.2 gates every memory clock with its memory's enable. Its goal is
# at least 30% below release 1.1's 138.25 mW on the same steady-state window
# (run power-3).
[[goal]]
figure = "power_mw"
max = 96.77
