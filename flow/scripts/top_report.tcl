# Timing and clock tree of one top stage, at the one corner that the session loads
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 1_2_yosys.sdc
set ::clock_tree_built 1
source $::env(TOP_SDC)
if { $::env(PARASITICS) eq "extraction" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -$::env(PARASITICS)
}
set report $::env(REPORT_FILE)
set corner $::env(CORNERS)
set block [ord::get_db_block]

# Slack
set out [open $report w]
puts $out "Stage $::env(STAGE), corner $corner, parasitics from $::env(PARASITICS)"
foreach {kind check} {setup max hold min} {
  puts $out [format "  %-5s WNS %8.1f ps  TNS %10.1f ps" $kind \
    [sta::time_sta_ui [sta::worst_slack_cmd $check]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
}

# Clock latency and skew
# Balanced means every hub register of the clock outside the scheduled
# groups. The partitions' pins are listed apart.
source $::env(TOP_SKEW_SCHEDULE)
set grouped {}
dict for {group plan} [dict get $::skew_schedule naryn_corr] {
  dict set grouped $group [[dict get $plan members]]
}
set members [concat {*}[dict values $grouped]]
foreach clock {clk_core clk_cfg} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || $pin in $members } {
      continue
    }
    lappend latencies [skew_pin_latency $pin]
  }
  set latencies [lsort -real $latencies]
  set sum 0.0
  foreach latency $latencies {
    set sum [expr {$sum + $latency}]
  }
  set mean [expr {$sum / [llength $latencies]}]
  set ::top_mean($clock) $mean
  puts $out [format "  %-8s %5d pins  latency mean %6.1f  min %6.1f  max %6.1f  skew %6.1f ps" \
    $clock [llength $latencies] $mean [lindex $latencies 0] [lindex $latencies end] \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
foreach band {u_band0 u_band1 u_band2 u_band3} {
  set pins {}
  foreach name {clk_core clk_smp} {
    set pin [get_pins $band/$name]
    lappend pins [format "%s %6.1f ps  slew %5.1f ps" $name [skew_pin_latency $pin] \
      [get_property $pin slew_max]]
  }
  puts $out "  $band  [join $pins {  }]"
}
dict for {group pins} $grouped {
  set landed [expr {[skew_mean_latency $pins] - $::top_mean(clk_core)}]
  puts $out [format "  group %-12s %4d pins  %+6.1f ps from balanced, plan %+d ps" \
    $group [llength $pins] $landed [skew_offset naryn_corr $group]]
}

# Scan enable tree
set buffers 0
set sinks 0
set queue [list [$block findNet scan_en]]
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      incr buffers
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    } else {
      incr sinks
    }
  }
}
puts $out "  scan_en tree: $buffers buffers and inverters, $sinks sinks"
close $out

report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
