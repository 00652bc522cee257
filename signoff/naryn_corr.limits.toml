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

# Strip outline of release 1.1: 781.6 x 149.9 um (117,122.2 um2) with the
# partitions at 117.9 x 131.5 um; a later job keeps it or shrinks it
[[goal]]
figure = "die_area_um2"
max = 117130

# Throughput at the workload
[[goal]]
figure = "bench_block_busy_cycles"
max = 6528

[[goal]]
figure = "bench_switch_cycles"
max = 8
