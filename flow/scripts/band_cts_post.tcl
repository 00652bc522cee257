# Partition behind the clock tree

set block [ord::get_db_block]

# Leaf nets of a clock: nets reached from the port through buffers alone that
# drive register clock pins
proc clock_leaf_nets { net } {
  set leaves {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
        set has_register 1
      }
    }
    set driver [$net getFirstOutput]
    if { $has_register && $driver != "NULL"
         && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Center of the cell that holds a pin
proc cell_center { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Estimates that foretell extraction
# The landings below are judged on the estimates alone. With the platform's
# wire values the top's global-route estimate put its hub registers 18 ps
# later than extraction and table_read 11 ps further ahead (run base-1). The
# tools' hook has the router take the extraction rules into its estimates;
# a router without that gives an empty hook.
source $::env(ESTIMATE_RULES_TCL)

# Memory clock pins back on the tree
# Each gets a tree buffer of its own beside the pin, fed from the net above
# the nearest leaf buffer, so that it sits one level down like the registers.
# A memory's own clock gate goes beside its pin with the buffer.
# Hung on a leaf itself, the two sample banks' write clocks put 67 fF and a
# long wire on one clk_smp leaf, and its registers saw 83 ps of slew at the
# typical corner.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach entry $::band_memory_clocks {
  lassign $entry inst_name pin_name net_name memory_name memory_pin
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  if { $memory_name ne "" } {
    set pin_box [[[$block findInst $memory_name] findITerm $memory_pin] getBBox]
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if { $memory_name ne "" } {
    [$iterm getInst] setLocation $x $y
    [$iterm getInst] setPlacementStatus PLACED
  }
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    lassign [cell_center [$leaf getFirstOutput]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no leaf net of $net_name for $inst_name/$pin_name"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "$inst_name/$pin_name on [$buffer getName], fed from [$parent getName]"
  incr index
}
global_connect

# Clock gates of early groups
# The schedule never moves a register past its clock gate, and the code loop's
# registers all sit behind gates, some with a buffer between. A gate whose
# sinks all belong to one early group is moved one level up the tree instead,
# and the schedule then trims the group with buffers.
proc gate_above { iterm } {
  set driver [[$iterm getNet] getFirstOutput]
  while { $driver != "NULL" } {
    set name [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $name] } {
      return [$driver getInst]
    }
    if { ![string match BUF* $name] } {
      break
    }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return ""
}

proc gate_sinks { gate } {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Moves every gate whose sinks all belong to the group one level up the tree.
# Returns the number moved and the number left in place.
proc lift_gates { plan } {
  set members {}
  set gates {}
  foreach pin [[dict get $plan members]] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set members $iterm 1
    set gate [gate_above $iterm]
    if { $gate ne "" } {
      dict set gates $gate 1
    }
  }
  set lifted 0
  set mixed 0
  foreach gate [dict keys $gates] {
    set outside 0
    foreach sink [gate_sinks $gate] {
      if { ![dict exists $members $sink] } {
        incr outside
      }
    }
    # A memory's own gate moves with its buffer in the schedule.
    set sinks [gate_sinks $gate]
    if { [llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock] } {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set leaf [$clock_iterm getNet]
    set driver [$leaf getFirstOutput]
    if { $outside || $driver == "NULL"
         || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      incr mixed
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [[[$driver getInst] findITerm A] getNet]
    if { [llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $leaf
    }
    incr lifted
  }
  list $lifted $mixed
}

# A group that stays more than 8 ps late of its plan with its gates one
# level up has them moved up again, and the schedule then trims it back with
# buffers. In run route-3 code_window landed at
# -42.6 ps against -50 with one level, and later trees of the same placement
# left it at -36 ps.
source $::env(BAND_SKEW_SCHEDULE)
set_propagated_clock [all_clocks]
dict for {group plan} [dict get $::skew_schedule corr_band] {
  if { [dict get $plan direction] ne "early" } {
    continue
  }
  lassign [lift_gates $plan] lifted mixed
  utl::report "Skew group $group: $lifted clock gates moved up the tree, $mixed left in place"
  estimate_parasitics -placement
  while { $lifted && [dict get [skew_landed_offsets corr_band] $group] > [skew_offset corr_band $group] + 8 } {
    lassign [lift_gates $plan] lifted mixed
    estimate_parasitics -placement
    utl::report "Skew group $group: $lifted clock gates moved up one more level"
  }
}

# Skew schedule
# The tree's levels are about 40 ps apart and a BUFx2 adds as much before a
# macro's clock pin, so a lifted group can land outside the tolerance from
# either side. Each trimming step takes the buffer cell that lands the group
# nearest its aim, and a try that leaves a group more than 20 ps from plan
# is repeated from where it stopped. Every group is trimmed to 8 ps here and
# to 6 ps on the trial routes. state_macro moves by 25 to 50 ps a lift at its
# two macros; with only one buffer cell it once oscillated around a tighter
# tolerance than 15 ps, and kept at 15 ps it stayed 11 ps from plan.
proc land_schedule { tolerance } {
  estimate_parasitics -placement
  for { set try 1 } { $try <= 4 } { incr try } {
    if { ![catch { apply_skew_schedule corr_band $::skew_trim_cells $tolerance } message] } {
      return
    }
    utl::warn FLW 1 "Skew schedule, try $try: $message"
  }
  error "skew schedule: a group stays more than 20 ps from plan"
}
estimate_parasitics -placement
skew_balance_memories corr_band
land_schedule 8

# Groups and memories on global-route parasitics
# The placement estimate missed the routed groups by up to 17 ps (state_macro
# at -81 ps on placement and -96 ps routed, run route-3), and the gated
# memories by about 25 ps (the sample banks' read clocks within 18 ps of
# balanced on placement and 42 to 57 ps late extracted, release 1.2). So a
# trial global route measures each group and memory again. Where one lies
# more than 6 ps from its aim there, the memories and the schedule are landed
# once more with each aim moved by the difference, and the trial is repeated,
# three times at most. A new landing
# can change the branch that drives a group and with it the difference:
# state_macro moved by -17 ps on the first trial of one tree and by +2 ps once
# it had been landed again. The trials are dropped. Each runs on a legal
# placement, since the memories' gates and buffers stand on the memory pins
# until then.
# The trial routes as the global-route stage does, with pin access first
# and the stage's default arguments, which this stage's environment lacks.
# A bare global_route put table_read 14 ps further ahead of the hub than the
# stage's route and the extraction did.
proc trial_global_route {} {
  set access_args ""
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt
}

set planned $::skew_schedule
for { set trial 1 } { 1 } { incr trial } {
  detailed_placement
  estimate_parasitics -placement
  set on_placement [skew_landed_offsets corr_band]
  set memories_on_placement [skew_memory_landed corr_band]
  source $::env(BAND_GRT_SETTINGS)
  trial_global_route
  estimate_parasitics -global_routing
  set on_routing [skew_landed_offsets corr_band]
  set memories_on_routing [skew_memory_landed corr_band]
  set worst 0.0
  dict for {group landed} $on_routing {
    set worst [expr {max($worst, abs($landed - [skew_offset corr_band $group]))}]
  }
  dict for {name landed} $memories_on_routing {
    utl::report [format "Trial route %d: memory %s at %+.1f ps" $trial $name $landed]
    set worst [expr {max($worst, abs($landed))}]
  }
  utl::report [format "Trial route %d: the farthest group or memory is %.1f ps from plan" $trial $worst]
  if { $worst <= 6 || $trial == 3 } {
    break
  }
  estimate_parasitics -placement
  skew_balance_memories corr_band [skew_memory_aims $memories_on_placement $memories_on_routing]
  skew_aim_for_drift corr_band $on_placement $on_routing
  land_schedule 6
  set ::skew_schedule $planned
}
detailed_placement
check_placement

# Port budgets now follow the tree.
set ::clock_tree_built 1
source $::env(BAND_SDC)
estimate_parasitics -placement
report_clock_skew -setup
