# Views of the routed partition, at the one corner that the session loads
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Input drivers stay out of the views, or each arc would count them.
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(BAND_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name corr_band_$corner \
  $::env(VIEWS_DIR)/corr_band_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/corr_band.lef

# Balanced clk_core latency from the clock pin
# The top balances its own registers against this figure. It is taken in the
# views' own session, without the input driver that the partition's reports
# place on clk_core and that had put about 20 ps into their latency.
source $::env(BAND_SKEW_SCHEDULE)
set members {}
dict for {group plan} [dict get $::skew_schedule corr_band] {
  lappend members {*}[[dict get $plan members]]
}
set balanced {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { $pin ni $members } {
    lappend balanced [skew_pin_latency $pin]
  }
}
set out [open $::env(VIEWS_DIR)/corr_band_$corner.latency w]
puts $out [format "clk_core_balanced_ps %.1f" [expr {[tcl::mathop::+ {*}$balanced] / [llength $balanced]}]]
close $out
