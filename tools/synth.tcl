# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR
lassign $argv top out_dir
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_TECH_LEF)

# Sources
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach param $::env(SYNTH_PARAMS) {
  read_rtl -parameter $param
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Registers stay as written, so the rtl check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_clock_gating -auto -cells $::env(SYNTH_CLOCK_GATE)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_worst_slack -max > $out_dir/timing.rpt
report_tns -max >> $out_dir/timing.rpt
report_checks -path_count 10 -group_path_count 10 >> $out_dir/timing.rpt
