# Release 1.2's layout
design = "designs/corr_band.json"

[files]
synth = "build/synth/corr_band/corr_band.v"
def = "build/corr_band/final.def"
gds = "build/corr_band/final.gds"
