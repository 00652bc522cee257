# Functional ECO, third step: the patched layout as the finishing stages' input
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
