# Partition views for the top, one corner a session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The views leave out the input drivers, which would otherwise be counted into every arc.
set ::timing_views 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name corr_band_$corner $::env(ABSTRACT_DIR)/corr_band_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/corr_band.lef
