# Views of the routed top, at the one corner that the session loads
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The views carry the functional mode. Input drivers stay out of them, or
# each arc would count them.
set ::SIGNOFF_MODE func
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name naryn_corr_$corner \
  $::env(VIEWS_DIR)/naryn_corr_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/naryn_corr.lef
