# Band partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 48000

# Static drop share of the 2% rail budget
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 1.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline of release 1.1 at the planned 54% utilization: 117.9 x 131.5 um
# (15,500.3 um2); a later job keeps it or shrinks it
[[goal]]
figure = "die_area_um2"
max = 15510
