include = "signoff/corr_band.limits.toml"
design = "designs/corr_band.json"

[files]
synth = "build/synth/corr_band/corr_band.v"
def = "build/corr_band/final.def"
gds = "build/corr_band/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_band.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_band.sdc"]

# Raw resets arrive at the clock edge and are bounded by set_max_delay
[[timing.port]]
name = "rst_*"
input_pct = [0.0, 0.0]

# Every other port takes half of its clock's period, the top the other half
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Memories of the top, which the bench instantiates around the partition
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*nearly_full_toggle*", "u_ingress*full_toggle*", "u_ingress*overrun_toggle*", "u_ingress*skip_toggle*"]
reason = "bank and flag toggles of the ingress, two clk_core stages in the tracker"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*u_reset*stage2*"]
reason = "ingress-running level (the ingress's released reset), two clk_core stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_tracker*released_toggle*"]
reason = "bank-released toggle of the tracker, two clk_smp stages in the ingress"

[[crossing]]
scheme = "synchroniser"
from = ["u_tracker*epoch_gray*"]
reason = "epoch number in Gray code, two clk_smp stages in the ingress"

[[crossing]]
scheme = "qualified"
from = ["u_ingress*mark_*"]
reason = "epoch sample record, held in clk_smp and read in clk_core after the synchronized bank-full toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
modes = ["func"]
reason = "raw resets, released by two-stage synchronizers in their own clocks"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n"]
modes = ["shift"]
reason = "resets are held inactive by the tester during shift"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# Ports that the partition does not read
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode reaches every partition with the other scan controls; the partition has no test-mode bypass to select, because its flops reset synchronously and its reset synchronizers stay out of the chains"

# The workload run spends about half its time in host setup over AXI, so its
# average is not the operating power. Power is counted from the start of the
# first sample block to the end of the last one over the four bands, as found
# by tools/power_window.sh.
[power]
from_ns = 62694.0
to_ns = 110265.0
