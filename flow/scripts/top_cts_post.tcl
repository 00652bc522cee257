# Top behind the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
source $::env(TOP_SKEW_SCHEDULE)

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

proc cell_center { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc box_center { box } {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean clock latency of the hub's own registers, scheduled groups and blocks
# left out
proc hub_latency { clock } {
  set grouped {}
  dict for {group plan} [dict get $::skew_schedule naryn_corr] {
    lappend grouped {*}[[dict get $plan members]]
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    if { $pin ni $grouped } {
      lappend pins $pin
    }
  }
  skew_mean_latency $pins
}

proc update_clock_timing {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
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
set index 0
foreach entry $::top_memory_clocks {
  lassign $entry inst_name pin_name net_name memory_name memory_pin
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [box_center [$iterm getBBox]] x y
  if { $memory_name ne "" } {
    lassign [box_center [[[$block findInst $memory_name] findITerm $memory_pin] getBBox]] x y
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

# Partition trunks
# Each partition's clk_core pin is fed by a chain of tree buffers along the
# middle of the north corridor, since only M7 may cross a partition. The
# first buffer of every chain sits at the port, so that the port drives a
# short net, the last one right above the pin, and the others in between at
# most TOP_TRUNK_STEP um apart. The nearer partitions get as many buffers as
# bring their pins closest to the farthest one's latency.
set core [$block getCoreArea]
set band_top 0
foreach entry $::top_band_clocks {
  set band_top [expr {max($band_top, [[[$block findInst [lindex $entry 0]] getBBox] yMax])}]
}
set ::top_corridor_y [expr {($band_top + [$core yMax]) / 2}]
set ::top_port_x [lindex [box_center [[$block findBTerm clk_core] getBBox]] 0]
set ::top_trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_CELL)]
set trunk_step [expr {round($::env(TOP_TRUNK_STEP) * $dbu)}]

proc trunk_remove { name } {
  set block [ord::get_db_block]
  set index 0
  while { [set buffer [$block findInst clkbuf_trunk_${name}_$index]] ne "NULL" } {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [$block findNet clknet_trunk_${name}_$index]
    incr index
  }
}

proc trunk_build { name iterm count } {
  set block [ord::get_db_block]
  trunk_remove $name
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  set source [$block findNet clk_core]
  for { set index 0 } { $index < $count } { incr index } {
    set x [expr {round($::top_port_x + ($pin_x - $::top_port_x) * double($index) / max(1, $count - 1))}]
    set buffer [odb::dbInst_create $block $::top_trunk_master clkbuf_trunk_${name}_$index]
    set net [odb::dbNet_create $block clknet_trunk_${name}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {round($::top_corridor_y)}]
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $iterm disconnect
  $iterm connect $source
}

set ::top_trunks {}
foreach entry $::top_band_clocks {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  set count [expr {int(ceil(abs($pin_x - $::top_port_x) / double($trunk_step))) + 1}]
  trunk_build $inst_name $iterm $count
  dict set ::top_trunks $inst_name [list $iterm $count]
}
global_connect
update_clock_timing

proc band_pin_latency { iterm } {
  skew_pin_latency [sta::db_to_sta_pin $iterm]
}

set latest 0
dict for {name trunk} $::top_trunks {
  set latest [expr {max($latest, [band_pin_latency [lindex $trunk 0]])}]
}
dict for {name trunk} $::top_trunks {
  lassign $trunk iterm count
  set best $count
  set best_miss [expr {abs([band_pin_latency $iterm] - $latest)}]
  while { [band_pin_latency $iterm] < $latest } {
    incr count
    trunk_build $name $iterm $count
    update_clock_timing
    set miss [expr {abs([band_pin_latency $iterm] - $latest)}]
    if { $miss < $best_miss } {
      set best $count
      set best_miss $miss
    }
  }
  if { $count != $best } {
    set count $best
    trunk_build $name $iterm $count
    update_clock_timing
  }
  dict set ::top_trunks $name [list $iterm $count]
  utl::report [format "Trunk to %s: %d buffers, latency %.1f ps" $name $count [band_pin_latency $iterm]]
}

# clk_smp
# The sample clocks run from their ports straight up into the partitions'
# south pins, about 5 um. The tree builder may leave such a net without a
# buffer, and then the port drives the partition itself. Each gets one tree
# buffer just below the pin.
foreach k {0 1 2 3} {
  set iterms [[$block findNet clk_smp$k] getITerms]
  if { [llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock] } {
    continue
  }
  lassign [box_center [[lindex $iterms 0] getBBox]] x y
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
    -load_pins [list [sta::db_to_sta_pin [lindex $iterms 0]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.0}]] \
    -buffer_name clkbuf_smp$k -net_name clknet_smp$k
  utl::report "clk_smp$k: buffer added at the partition pin"
}

# Early groups
# The schedule moves a group up the tree a whole level at a time and never
# past a clock gate, and in the hub most cfg_boundary registers sit behind
# gates of their own. So the early groups are brought near their offsets
# here, one branch at a time: a gate whose sinks all belong to the group moves
# as one, any other member alone. Each pass moves every branch that is still
# more than 10 ps late by one buffer, never onto the port's own net. This
# comes before the hub is balanced against the partitions, and the schedule
# then trims and checks the groups.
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

proc lift_branch { iterm } {
  set leaf [$iterm getNet]
  set driver [$leaf getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if { [$parent getFirstOutput] == "NULL" } {
    return 0
  }
  $iterm disconnect
  $iterm connect $parent
  if { [llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $leaf
  }
  return 1
}

proc lift_branches { group branches } {
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set target [expr {[hub_latency clk_core] + [skew_offset naryn_corr $group]}]
    set moved 0
    dict for {branch branch_pins} $branches {
      if { [skew_mean_latency $branch_pins] > $target + 10 } {
        incr moved [lift_branch $branch]
      }
    }
    update_clock_timing
    if { !$moved } {
      break
    }
  }
}

set ::early_branches {}
dict for {group plan} [dict get $::skew_schedule naryn_corr] {
  if { [dict get $plan direction] ne "early" } {
    continue
  }
  set pins [[dict get $plan members]]
  set members {}
  foreach pin $pins {
    dict set members [sta::sta_to_db_pin $pin] 1
  }
  set branches {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_above $iterm]
    set branch $iterm
    if { [[[$iterm getInst] getMaster] isBlock] } {
      # A memory moves with its own gate and the buffer beside it.
      set branch [skew_branch_head $iterm]
    } elseif { $gate ne "" } {
      set whole 1
      foreach sink [gate_sinks $gate] {
        if { ![dict exists $members $sink] } {
          set whole 0
        }
      }
      if { $whole } {
        set branch [$gate findITerm CLK]
      }
    }
    dict lappend branches $branch $pin
  }
  set leaves {}
  dict for {branch branch_pins} $branches {
    dict set leaves $branch [$branch getNet]
  }
  lift_branches $group $branches

  # Branches lifted onto one net go behind a buffer of their own, which then
  # moves on up as one. Left there, 48 branches once put 114 fF on an upper
  # net, and the 128 registers below its next buffer came 100 ps late.
  set by_net {}
  dict for {branch branch_pins} $branches {
    if { [$branch getNet] ne [dict get $leaves $branch] } {
      dict lappend by_net [[$branch getNet] getName] $branch
    }
  }
  dict for {net_name net_branches} $by_net {
    if { [llength $net_branches] < 2 } {
      continue
    }
    set net_pins {}
    foreach branch $net_branches {
      lappend net_pins {*}[dict get $branches $branch]
      dict unset branches $branch
    }
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [get_nets $net_name] \
      -load_pins [lmap branch $net_branches {sta::db_to_sta_pin $branch}] \
      -buffer_name clkbuf_early_$group -net_name clknet_early_$group
    set buffer [[[lindex $net_branches 0] getNet] getFirstOutput]
    dict set branches [[$buffer getInst] findITerm A] $net_pins
  }
  update_clock_timing
  lift_branches $group $branches
  dict set ::early_branches $group $branches
  utl::report [format "Early group %s: %d branches, %+.1f ps from balanced" \
    $group [dict size $branches] [expr {[skew_mean_latency $pins] - [hub_latency clk_core]}]]
}

# Hub against the partitions
# The hub's registers must see the clock when the partitions' own registers
# do: at the trunk's latency plus the partitions' balanced latency
# (TOP_BAND_LATENCY, measured from their clock pin where their timing views
# are written; their own reports add an input driver). Buffers go ahead of the hub
# tree's root when it is early, or onto every trunk when it is late.
proc trunk_latency {} {
  set sum 0.0
  dict for {name trunk} $::top_trunks {
    set sum [expr {$sum + [band_pin_latency [lindex $trunk 0]]}]
  }
  expr {$sum / [dict size $::top_trunks]}
}

proc hub_roots { clock } {
  set roots {}
  foreach iterm [[[ord::get_db_block] findNet $clock] getITerms] {
    if { ![string match clkbuf_trunk_* [[$iterm getInst] getName]] } {
      lappend roots [sta::db_to_sta_pin $iterm]
    }
  }
  return $roots
}

proc delay_root { clock target } {
  set added 0
  while { [hub_latency $clock] < $target - 5 } {
    insert_buffer -buffer_cell $::env(TOP_DELAY_CELL) -net [get_nets $clock] \
      -load_pins [hub_roots $clock] -buffer_name clkbuf_delay_${clock}_$added \
      -net_name clknet_delay_${clock}_$added
    update_clock_timing
    incr added
  }
  return $added
}

# The newest delay buffer is the one on the port's net.
proc undelay_root { clock } {
  foreach iterm [[[ord::get_db_block] findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if { [string match clkbuf_delay_${clock}_* [$inst getName]] } {
      skew_remove_buffers [list [$inst findITerm Y]]
      update_clock_timing
      return 1
    }
  }
  return 0
}

# A buffer at the root also takes the branches that the groups hung there,
# so a step can overshoot. The hub then goes back a buffer if that leaves it
# nearer the partitions.
proc balance_hub {} {
  set target [expr {[trunk_latency] + $::env(TOP_BAND_LATENCY)}]
  set added 0
  while { [hub_latency clk_core] > $target + 10 } {
    if { [undelay_root clk_core] } {
      incr added -1
      continue
    }
    dict for {name trunk} $::top_trunks {
      lassign $trunk iterm count
      incr count
      trunk_build $name $iterm $count
      dict set ::top_trunks $name [list $iterm $count]
    }
    update_clock_timing
    set target [expr {[trunk_latency] + $::env(TOP_BAND_LATENCY)}]
  }
  incr added [delay_root clk_core $target]
  set miss [expr {[hub_latency clk_core] - $target}]
  if { $miss > 5 && [undelay_root clk_core] } {
    if { abs([hub_latency clk_core] - $target) < $miss } {
      incr added -1
    } else {
      delay_root clk_core [expr {$target + $miss}]
    }
  }
  return $added
}

set hub_delays [balance_hub]
set balanced [hub_latency clk_core]
utl::report [format "clk_core: trunks %.1f ps, hub %.1f ps with %d delay buffers" \
  [trunk_latency] $balanced $hub_delays]

# Early groups through the root delay
# A group whose branch already hangs at the top of the hub tree can only get
# earlier by leaving the hub's root delay buffers behind it, so its branches
# are lifted again once those are in place. Each buffer is worth 30 to 40 ps.
dict for {group branches} $::early_branches {
  set pins [concat {*}[dict values $branches]]
  lift_branches $group $branches
  utl::report [format "Early group %s with the root delay: %+.1f ps from balanced" \
    $group [expr {[skew_mean_latency $pins] - [hub_latency clk_core]}]]
}

# Skew schedule
# Each trimming step takes the buffer cell that lands the group nearest its
# aim, and a try that leaves a group more than 20 ps from plan is repeated
# from where it stopped.
proc land_schedule { tolerance } {
  update_clock_timing
  for { set try 1 } { $try <= 4 } { incr try } {
    if { ![catch { apply_skew_schedule naryn_corr $::skew_trim_cells $tolerance } message] } {
      return
    }
    utl::warn FLW 1 "Skew schedule, try $try: $message"
  }
  error "skew schedule: a group stays more than 20 ps from plan"
}
skew_balance_memories naryn_corr
land_schedule 15

# The schedule's buffers load the tree a little, so the hub is balanced again
# with buffers at its root, which move the groups along.
set hub_delays [balance_hub]

# Groups on global-route parasitics
# The placement estimate prices every clock wire as M5. On global-route
# parasitics table_read then came out 20 ps further ahead of the hub's
# registers than on that estimate, and 27 ps after detailed routing. So a
# trial global route measures each group and memory, and where one lies more
# than 6 ps from plan the memories and the schedule are landed again, each
# aim moved by the difference, with a tolerance of 5 ps, and the hub is
# balanced again. The trials are dropped.
proc landed_offsets {} {
  set grouped {}
  dict for {group plan} [dict get $::skew_schedule naryn_corr] {
    dict set grouped $group [[dict get $plan members]]
  }
  set members [concat {*}[dict values $grouped]]
  set others {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if { $pin ni $members } {
      lappend others $pin
    }
  }
  set balanced [skew_mean_latency $others]
  set landed {}
  dict for {group pins} $grouped {
    dict set landed $group [expr {[skew_mean_latency $pins] - $balanced}]
  }
  return $landed
}

#
# The trial runs on a legal placement, since the memories' gates and buffers
# still stand on the memory pins until then. With the gates in place, one
# trial that aimed table_read at -66 ps left it 15 ps from plan after
# detailed routing, so the trial is repeated, three times at most.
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
  update_clock_timing
  set on_placement [landed_offsets]
  set memories_on_placement [skew_memory_landed naryn_corr]
  source $::env(TOP_GRT_SETTINGS)
  trial_global_route
  estimate_parasitics -global_routing
  set on_routing [landed_offsets]
  set memories_on_routing [skew_memory_landed naryn_corr]
  update_clock_timing
  set worst 0.0
  dict for {group landed} $on_routing {
    set worst [expr {max($worst, abs($landed - [skew_offset naryn_corr $group]))}]
  }
  dict for {name landed} $memories_on_routing {
    utl::report [format "Trial route %d: memory %s at %+.1f ps" $trial $name $landed]
    set worst [expr {max($worst, abs($landed))}]
  }
  utl::report [format "Trial route %d: the farthest group or memory is %.1f ps from plan" $trial $worst]
  if { $worst <= 6 || $trial == 3 } {
    break
  }
  skew_balance_memories naryn_corr [skew_memory_aims $memories_on_placement $memories_on_routing]
  dict for {group landed} $on_placement {
    set drift [expr {[dict get $on_routing $group] - $landed}]
    set aim [expr {round([skew_offset naryn_corr $group] - $drift)}]
    dict set ::skew_schedule naryn_corr $group offset [expr {abs($aim)}]
    dict set ::skew_schedule naryn_corr $group direction [expr {$aim < 0 ? "early" : "late"}]
    utl::report [format "Group %s: %+.1f ps on placement, %+.1f on global routing, aimed at %+d ps" \
      $group $landed [dict get $on_routing $group] $aim]
  }
  land_schedule 5
  set ::skew_schedule $planned
  incr hub_delays [balance_hub]
}

set balanced [hub_latency clk_core]
set trunk [trunk_latency]
utl::report [format "clk_core: trunks %.1f ps, hub %.1f ps after %d more delay buffers,\
  partitions %.1f ps" $trunk $balanced $hub_delays [expr {$trunk + $::env(TOP_BAND_LATENCY)}]]

# clk_cfg
# The cfg_boundary group brings the hub's clk_core registers that talk to
# clk_cfg 100 ps ahead of balanced. The clk_cfg tree is delayed to meet them
# there, within its own limit.
set cfg_target [expr {min($balanced - [dict get $::skew_schedule naryn_corr cfg_boundary offset],
  $::env(TOP_CFG_LATENCY_MAX) - 20)}]
set cfg_delays [delay_root clk_cfg $cfg_target]
utl::report [format "clk_cfg: hub %.1f ps with %d delay buffers, aim %.1f ps" \
  [hub_latency clk_cfg] $cfg_delays $cfg_target]

if { $trunk > $::env(TOP_TRUNK_LATENCY_MAX) || $balanced > $::env(TOP_CORE_LATENCY_MAX)
     || [hub_latency clk_cfg] > $::env(TOP_CFG_LATENCY_MAX) } {
  error "clock latency over budget"
}
global_connect
detailed_placement
check_placement

# Port budgets now follow the tree.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -setup
