# Partition ahead of the clock tree

# Memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own, far
# from the registers they talk to. Their clock pins are taken off here and
# hung on the register tree after it is built. A memory behind a clock gate
# of its own is taken off at the gate's clock pin, and the gate is moved
# beside the memory then.
proc memory_clock_gate { iterm } {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
       || [llength [$net getITerms]] != 2 } {
    return ""
  }
  return [$driver getInst]
}

# The synthesized ICGx1 would give the 25 fF memory clock pin a 330 ps edge
# at SS, so the memories' own gates are sized up here.
set memory_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]

set ::band_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { $pin_name ni {clk rclk wclk} } {
      continue
    }
    set gate [memory_clock_gate $iterm]
    if { $gate ne "" } {
      $gate swapMaster $memory_gate_master
      set gate_clock [$gate findITerm CLK]
      lappend ::band_memory_clocks [list [$gate getName] CLK [[$gate_clock getNet] getName] \
        [$inst getName] $pin_name]
      $gate_clock disconnect
    } else {
      lappend ::band_memory_clocks [list [$inst getName] $pin_name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::report "Memory clock pins off the tree: [llength $::band_memory_clocks]"

# Merged clock gates (a power experiment, off in every release build)
# Synthesis gives each group of registers its own gate, so that many gates
# share one enable. With BAND_MERGE_GATES = 1, gates whose clock, enable and
# test enable come from the same nets, through buffers and inverters of the
# same parity, become one gate at their centroid, and the
# tree builder then buffers the merged gated net. This moves the gating
# toward the root: the trunk drives one gate for each enable instead of one
# for each register group. The memories' own gates stay as they are, and so
# do the gates in front of a skew group.

# The net's source through buffers and inverters, with the number of
# inverters on the way: placement and the scan-enable tree buffer the enables,
# so that gates that share an enable hang on different nets.
proc net_source { net } {
  set inverted 0
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if { [string match BUF* $cell] || [string match HB* $cell] } {
      set step 0
    } elseif { [string match INV* $cell] } {
      set step 1
    } else {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set inverted [expr { $inverted ^ $step }]
    set net [$input getNet]
  }
  if { $net == "NULL" } {
    return ""
  }
  return [list [$net getName] $inverted]
}

proc merge_register_gates {} {
  # Gates in front of a skew group stay as synthesized, since the schedule
  # lifts and trims them one gate at a time. Merged, the code loop's gate
  # drove 26 registers with no buffer below it and their clock slew was
  # 149 ps at TT, over the 60 ps limit.
  source $::env(BAND_SKEW_SCHEDULE)
  set scheduled [dict create]
  dict for {group plan} [dict get $::skew_schedule corr_band] {
    foreach pin [[dict get $plan members]] {
      dict set scheduled [sta::sta_to_db_pin $pin] 1
    }
  }
  set groups [dict create]
  set before 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if { $gclk == "NULL" } {
      continue
    }
    set memory 0
    foreach iterm [$gclk getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set memory 1
      }
    }
    if { $memory } {
      continue
    }
    incr before
    set in_group 0
    foreach iterm [$gclk getITerms] {
      if { [dict exists $scheduled $iterm] } {
        set in_group 1
      }
    }
    if { $in_group } {
      incr kept
      continue
    }
    set key {}
    foreach pin {CLK ENA SE} {
      lappend key [net_source [[$inst findITerm $pin] getNet]]
    }
    dict lappend groups $key [list [$inst getName] $inst]
  }
  set after $kept
  dict for {key members} $groups {
    incr after
    set members [lsort -index 0 $members]
    if { [llength $members] < 2 } {
      continue
    }
    set keeper [lindex $members 0 1]
    set keep_net [[$keeper findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 1] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    foreach member [lrange $members 1 end] {
      set gate [lindex $member 1]
      set net [[$gate findITerm GCLK] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] != $gate } {
          $iterm disconnect
          $iterm connect $keep_net
        }
      }
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
    }
    set count [llength $members]
    $keeper setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $keeper setPlacementStatus PLACED
  }
  utl::report "Register clock gates merged by enable: $before to $after, $kept of them in front of a skew group and kept"
}

if { [info exists ::env(BAND_MERGE_GATES)] && $::env(BAND_MERGE_GATES) == 1 } {
  merge_register_gates
}
