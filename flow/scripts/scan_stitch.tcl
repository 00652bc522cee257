# Scan chains stitched by placement

set block [ord::get_db_block]

# Clock source of a flop, through clock gates, buffers and inverters
proc clock_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A} } {
        set input $iterm
      }
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops and input ports within a few gates before a net
proc sources_of { net depth } {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [[$driver getMaster] isSequential] } {
      lappend found [list flop $driver]
    } elseif { $depth > 0 } {
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend found {*}[sources_of [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
foreach clock [dict keys $flops] {
  utl::report "Scan: [llength [dict get $flops $clock]] flops on clock '$clock'"
}

# A first synchronizer stage takes its data, through its reset gating, from a
# flop of another clock or from a raw reset port.
proc first_stage { inst clock } {
  foreach source [sources_of [[$inst findITerm D] getNet] 3] {
    lassign $source kind object
    if { $kind == "port" && [string match rst_* $object] } {
      return 1
    }
    if { $kind == "flop" && [$object findITerm CLK] != "NULL"
         && [clock_port [[$object findITerm CLK] getNet]] != $clock } {
      return 1
    }
  }
  return 0
}

# Chain order: columns of equal count, each walked up and down in 3 um rows
proc chain_order { insts columns } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_x [lsort -real -index 1 [lmap inst $insts {
    lassign [$inst getLocation] x y
    list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }]]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set chains {}
  for { set c 0 } { $c < $columns } { incr c } {
    set column [lrange $by_x [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
    set keyed [lmap entry $column {
      lassign $entry inst x y
      set row [expr {int($y / 3.0)}]
      list $inst [expr {$row * 1000.0 + (($row % 2) ? -$x : $x)}]
    }]
    lappend chains [lmap entry [lsort -real -index 1 $keyed] { lindex $entry 0 }]
  }
  return $chains
}

# Logic left without a reader, such as the constant that a scan output had in the netlist
proc remove_unread { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

proc connect_port { block name net } {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if { $old != "NULL" } {
    remove_unread $old
  }
}

# Chains by scan port index and clock. The partition's ports are all its own;
# the top's first 20 belong to its partitions.
switch [$block getName] {
  corr_band {
    set plan {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_smp}
  }
  naryn_corr {
    set plan {20 clk_core 21 clk_core 22 clk_cfg}
  }
}

set chains {}
foreach clock [lsort -unique [dict values $plan]] {
  set indexes [dict keys [dict filter $plan value $clock]]
  foreach index $indexes chain [chain_order [dict get $flops $clock] [llength $indexes]] {
    lappend chains $index $clock $chain
  }
}
foreach clock [dict keys $flops] {
  if { $clock ni [dict values $plan] } {
    utl::warn FLW 901 "Scan: [llength [dict get $flops $clock]] flops on clock '$clock' are in no chain"
  }
}

# Skew group members
# A chain's first and last flops are port registers, which sign-off holds to
# 5% of the period from the mean clock arrival. The scheduled groups are
# clocked 50 to 80 ps off it, so their members are kept off both ends. They
# are found by the schedule's own queries.
if { [info exists ::env(BAND_SKEW_SCHEDULE)] } {
  source $::env(BAND_SKEW_SCHEDULE)
} else {
  source [file join [file dirname [info script]] ../../constraints/skew_schedule.tcl]
}
set skewed {}
if { [dict exists $::skew_schedule [$block getName]] } {
  dict for {group plan} [dict get $::skew_schedule [$block getName]] {
    set count 0
    foreach pin [[dict get $plan members]] {
      dict set skewed [[sta::sta_to_db_pin $pin] getInst] $group
      incr count
    }
    utl::report "Scan: skew group $group has $count clock pins"
  }
}

# Each group's members in one run
# A hop from a member of an early group to a flop on the balanced tree needs
# hold buffers for the group's whole offset. Interleaved by place, the
# code_window members launched 124 such hops in route-4, so each chain now
# holds a group's members together where its first member stood, and leaves
# the group once.
proc group_runs { chain skewed } {
  set members {}
  foreach inst $chain {
    if { [dict exists $skewed $inst] } {
      dict lappend members [dict get $skewed $inst] $inst
    }
  }
  set runs {}
  set placed {}
  foreach inst $chain {
    if { ![dict exists $skewed $inst] } {
      lappend runs $inst
      continue
    }
    set group [dict get $skewed $inst]
    if { $group ni $placed } {
      lappend runs {*}[dict get $members $group]
      lappend placed $group
    }
  }
  return $runs
}

# Index of the first flop from one end of a list that may stand at a chain's end
proc end_index { chain from step clock skewed check_stage } {
  for { set k $from } { $k >= 0 && $k < [llength $chain] } { incr k $step } {
    set inst [lindex $chain $k]
    if { [dict exists $skewed $inst] } {
      continue
    }
    if { $check_stage && [first_stage $inst $clock] } {
      continue
    }
    return $k
  }
  error "Scan: no flop of a $clock chain may stand at its end"
}

foreach {index clock chain} $chains {
  set chain [group_runs $chain $skewed]

  # Neither end may be a skew group member, and the last flop may not be a
  # first synchronizer stage.
  set k [end_index $chain 0 1 $clock $skewed 0]
  if { $k != 0 } {
    set start [lindex $chain $k]
    set chain [linsert [lreplace $chain $k $k] 0 $start]
    utl::report "Scan: chain $index would start on a skew group member, so [$start getName] goes first"
  }

  # The chain ends on its lowest flop that may stand there, since the scan
  # outputs are on the south edge and the walk ends at the column's top. The
  # output ports are timed at half the period in the functional mode, and a
  # wire across the partition missed that.
  set by_height [lsort -integer -index 1 [lmap inst [lrange $chain 1 end] {
    list $inst [lindex [$inst getLocation] 1]
  }]]
  set k [end_index [lmap entry $by_height { lindex $entry 0 }] 0 1 $clock $skewed 1]
  set end [lindex $by_height $k 0]
  set chain [lsearch -all -inline -not -exact $chain $end]
  lappend chain $end

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  connect_port $block "scan_out\[$index\]" $net
  utl::report "Scan: chain $index on $clock, [llength $chain] flops, starts at [[lindex $chain 0] getName], ends at [[lindex $chain end] getName]"
}
