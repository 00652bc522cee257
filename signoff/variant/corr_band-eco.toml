# Release 1.3: the metal-only ECO on release 1.2's routed partition
name = "corr_band-eco"
design = "designs/corr_band-eco.json"

# The patched netlist is proved against the synthesis of the patched RTL.
[files]
synth = "build/eco/synth/corr_band/corr_band.v"
def = "build/eco/corr_band/final.def"
gds = "build/eco/corr_band/final.gds"

[frozen]
start = "build/corr_band/final.def"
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

# The edits change 26 nets: 8 new ones, 12 that gain or lose a pin, and the
# six tie nets of the spares taken from clusters 6_3 and 5_4
[[goal]]
figure = "nets_rerouted"
max = 26
