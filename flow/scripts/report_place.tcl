# Timing and size of the placed design, at the one corner that the session loads
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORT_FILE)
set block [ord::get_db_block]

# Cells by kind and threshold
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macro
  } elseif { [string match TAPCELL* $name] } {
    dict incr counts tap
  } else {
    dict incr counts cell
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
      dict incr counts vt_$vt
    }
    if { [string match SDF* $name] } {
      dict incr counts scan_flop
    } elseif { [$master isSequential] } {
      dict incr counts other_sequential
    }
  }
}

set out [open $report w]
puts $out "Placed design [$block getName]"
dict for {kind count} $counts {
  puts $out [format "  %-18s %7d" $kind $count]
}
set cells [dict get $counts cell]
foreach vt {R L SL} {
  if { [dict exists $counts vt_$vt] } {
    puts $out [format "  share %-3s VT      %6.1f%%" $vt [expr {100.0 * [dict get $counts vt_$vt] / $cells}]]
  }
}
close $out

report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
