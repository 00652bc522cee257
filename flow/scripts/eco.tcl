# ECO on the routed database: timing, hold and slew repair on extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc

set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed layout
# One extraction, read for each corner: read once, the fast corner kept the
# slow corner's wire delays and hold read about 6 ps off.
#
# The SDC is read again on each extraction, because its port budgets take the
# register nearest the mean clock arrival as their reference. Read before any
# parasitics, it chose a register whose fast-corner latency left the ports'
# hold paths 15 ps better than sign-off found them.
proc read_extraction { name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  memory_hold_margin $hold_margin
}

# Repair margins
# Each margin covers only the measured gap between this script's timing and
# sign-off's on one layout, per class of path (runs/eco-1.rst): scan hops
# (ECO_SCAN_HOLD_MARGIN), the other register, clock-gate and port paths
# (ECO_HOLD_MARGIN) and setup (ECO_SETUP_MARGIN). The memories' inputs need
# less than the other paths, so their clock pins carry ECO_MEMORY_HOLD_EXTRA
# (ps, negative) on the SDC's hold uncertainty in this script alone.
proc memory_hold_margin { uncertainty } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match fake* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  if { [llength $pins] } {
    set_clock_uncertainty -hold [expr {$uncertainty + $::env(ECO_MEMORY_HOLD_EXTRA)}] $pins
  }
}

proc report_eco { label } {
  utl::report [format "ECO %s: setup %.1f ps, hold %.1f ps over the corners" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

define_process_corner -ext_model_index 0 X
read_extraction 5_3_eco_before
report_eco "before repair"

# Net signatures
# A net's wires stay only where its pins, their cells and their places are
# all unchanged.
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  lsort $pins
}

# One round: repair on the extracted parasitics, legalise, route the changed
# nets again and extract. A round that leaves hold short of its margins is
# followed by another, up to ECO_ROUNDS.
proc eco_round { round } {
  set block [ord::get_db_block]
  set signatures {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair
  # Hold cells, where the level keeps some apart, serve hold repair alone.
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  if { [env_var_exists_and_non_empty HOLD_REPAIR_CELLS] } {
    unset_dont_use $::env(HOLD_REPAIR_CELLS)
  }
  set hold_args [env_var_or_empty ECO_HOLD_REPAIR_ARGS]
  repair_timing -hold -hold_margin $::env(ECO_SCAN_HOLD_MARGIN) {*}$hold_args -verbose
  scan_checks off
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_args -verbose
  scan_checks on

  # Cells that kept their place and master are locked through legalisation,
  # so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of changed nets
  set changed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::report "ECO round $round: $changed nets to route again"

  # Routing
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  read_extraction 5_4_eco_$round
  report_eco "after round $round"
}

# Hold checks on the scan inputs, which sign-off times in both modes
proc scan_checks { state } {
  set cells [get_cells -quiet -filter "ref_name =~ SDF*" *]
  if { $state eq "off" } {
    set_disable_timing -from CLK -to SI $cells
  } else {
    unset_disable_timing -from CLK -to SI $cells
  }
}

proc worst_hold {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

# A round falls short where the scan hops or the other paths end more than
# ECO_HOLD_SHORT (ps) under their margin.
proc hold_short {} {
  set scan [worst_hold]
  scan_checks off
  set other [worst_hold]
  scan_checks on
  utl::report [format "ECO hold: %.1f ps with the scan hops, %.1f ps without" $scan $other]
  expr {$scan < $::env(ECO_SCAN_HOLD_MARGIN) - $::env(ECO_HOLD_SHORT)
        || $other < $::env(ECO_HOLD_MARGIN) - $::env(ECO_HOLD_SHORT)}
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  eco_round $round
  if { ![hold_short] } {
    break
  }
}
if { [worst_hold] < 0 } {
  error "ECO: hold [worst_hold] ps after $::env(ECO_ROUNDS) rounds"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
