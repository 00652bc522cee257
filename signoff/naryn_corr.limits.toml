# Correlator top with four band partitions
kind = "block"
kit = "asap7"
cells = 28000

# Static drop share of the 2% rail budget
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for IR analysis
[power]
macro_mw.fakeram7_256x256 = 1.0
macro_mw.fakeram_256x128 = 0.5

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_smp*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Sample buses from the RF front end
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 3.2]

# Navigation processor
[[timing.port]]
name = "epoch"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dump_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Strip outline: 794.1 x 153.4 um with the partitions at 121.0 x 135.0 um
[[goal]]
figure = "die_area_um2"
max = 121800

# Throughput at the workload
[[goal]]
figure = "bench_block_busy_cycles"
max = 6528

[[goal]]
figure = "bench_switch_cycles"
max = 8
