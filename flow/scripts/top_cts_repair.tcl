# Timing repair behind the top's tree, at every corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Port nets are held, so that every port keeps the buffer that placement
# gave it. Setup repair here once moved the reset synchronizer's first flop
# onto rst_core_n itself, which sign-off's port check rejects (run route-5).
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if { $net != "NULL" && ![$net isSpecial] } {
    $net setDoNotTouch 1
  }
}

# Spare cells are held in place and spare flops in size from here on. The
# flops stay free until the tree is built, because the tree builder stops on
# a flop under dont_touch, and the repair below had swapped all of them to
# RVT (run route-5).
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}

# Setup only: hold is left to the ECO on the routed layout's own
# extraction, as in the partition.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
