# Spare cells for metal-only fixes, in clusters on a grid over the rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 931 "Spares: [$inst getName] already exists"
  }
}

# Mix and masters
set pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 28}]
set mix [expr {[info exists ::env(SPARE_MIX)] ? $::env(SPARE_MIX) : {INVx1 2 BUFx2 2 NAND2x1 2 NOR2x1 2
  AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 DFFHQNx1 2}}]
set suffix [expr {[info exists ::env(SPARE_SUFFIX)] ? $::env(SPARE_SUFFIX) : "_ASAP7_75t_L"}]
set tie_fanout [expr {[info exists ::env(SPARE_TIE_FANOUT)] ? $::env(SPARE_TIE_FANOUT) : 12}]

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 932 "Spares: no master $name"
  }
  return $master
}

proc spare_area { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Each cell of a cluster: type, master, input pins, clocked. The AO22 serves
# as the 2:1 mux, because the library has no MUX2, and the cluster's inverter
# gives it the complement of the select.
set cells {}
set inputs 0
set cluster_width 0
set cluster_area 0.0
foreach {base count} $mix {
  set master [spare_master $base$suffix]
  set type [string tolower [regsub {x[0-9p]+$} $base ""]]
  if { $type eq "ao22" } {
    set type mux
  }
  set pins {}
  set clocked 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    lappend pins [$mterm getName]
    if { [$mterm getSigType] eq "CLOCK" } {
      set clocked 1
    }
  }
  for { set n 0 } { $n < $count } { incr n } {
    lappend cells [list $type$n $master $pins $clocked]
    incr inputs [llength $pins]
    incr cluster_width [$master getWidth]
    set cluster_area [expr {$cluster_area + [spare_area $master]}]
  }
}
if { ![llength $cells] } {
  utl::error FLW 933 "Spares: SPARE_MIX names no cells"
}

# Ties, each for up to SPARE_TIE_FANOUT inputs
set tie_master [spare_master TIELOx1$suffix]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if { [$mterm getIoType] eq "OUTPUT" } {
    set tie_pin [$mterm getName]
  }
}
set ties [expr {max(1, int(ceil(double($inputs) / $tie_fanout)))}]
for { set n 1 } { $n <= $ties } { incr n } {
  lappend cells [list tie$n $tie_master {} 0]
  incr cluster_width [$tie_master getWidth]
  set cluster_area [expr {$cluster_area + [spare_area $tie_master]}]
}

# Cluster outline: lines of cells about as high as wide, widest cells first,
# each to the shortest line
set row_height [[lindex $cells 0 1] getHeight]
set lines [expr {max(1, int(round(sqrt(double($cluster_width) / $row_height))))}]
set line_cells [lrepeat $lines {}]
set line_widths [lrepeat $lines 0]
foreach cell [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cells] {
  set shortest 0
  for { set k 1 } { $k < $lines } { incr k } {
    if { [lindex $line_widths $k] < [lindex $line_widths $shortest] } {
      set shortest $k
    }
  }
  lset line_cells $shortest [concat [lindex $line_cells $shortest] [list $cell]]
  lset line_widths $shortest [expr {[lindex $line_widths $shortest] + [[lindex $cell 1] getWidth]}]
}
set line_width [tcl::mathfunc::max {*}$line_widths]
set half_width [expr {$line_width / 2.0}]

# Standard-cell area
# Free spans of the rows, wide enough for a cluster, less macros with their
# halos and hard placement blockages. Where an instance has no halo (read
# from a DEF), MACRO_PLACE_HALO stands in for it if set. Soft and partial
# blockages are kept apart, because a cluster goes into one only where
# nothing else is near.
set halo {0 0}
if { [info exists ::env(MACRO_PLACE_HALO)] } {
  set halo [lmap value $::env(MACRO_PLACE_HALO) { expr {round($value * $dbu)} }]
}
set hard {}
set soft {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lassign $halo left bottom
  lassign $halo right top
  if { [$inst getHalo] != "NULL" } {
    set inst_halo [$inst getHalo]
    set left [$inst_halo xMin]
    set bottom [$inst_halo yMin]
    set right [$inst_halo xMax]
    set top [$inst_halo yMax]
  }
  lappend hard [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100) } {
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_spans { block keepouts min_width } {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout xmin ymin xmax ymax
      if { $ymin >= [$box yMax] || $ymax <= [$box yMin] } {
        continue
      }
      set cut {}
      foreach span $free {
        lassign $span from to
        if { $xmin > $from } {
          lappend cut [list $from [expr {min($to, $xmin)}]]
        }
        if { $xmax < $to } {
          lappend cut [list [expr {max($from, $xmax)}] $to]
        }
      }
      set free $cut
    }
    foreach span $free {
      lassign $span from to
      if { $to - $from >= $min_width } {
        lappend spans [list $row $from $to [$box yMin] [$box yMax]]
      }
    }
  }
  return $spans
}

# Point of the spans nearest (x, y) within a box, as {distance row x}
proc spare_nearest { spans x y left bottom right top half_width } {
  set best ""
  foreach span $spans {
    lassign $span row from to row_bottom row_top
    set centre_y [expr {($row_bottom + $row_top) / 2.0}]
    if { $centre_y < $bottom || $centre_y >= $top } {
      continue
    }
    set low [expr {max($from + $half_width, $left)}]
    set high [expr {min($to - $half_width, $right)}]
    if { $low > $high } {
      continue
    }
    set centre_x [expr {min(max($x, $low), $high)}]
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row $centre_x]
    }
  }
  return $best
}

set clear_spans [spare_spans $block [concat $hard $soft] $line_width]
set usable_spans [spare_spans $block $hard $line_width]

proc spare_row_at { block x y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return $row
    }
  }
  return "NULL"
}

# Grid
# Columns and rows are spread evenly over the core at no more than
# SPARE_PITCH, so that every point is within pitch / sqrt(2) of a grid point.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch_dbu [expr {double($pitch) * $dbu}]
set columns [expr {int(ceil($core_width / $pitch_dbu))}]
set grid_rows [expr {int(ceil($core_height / $pitch_dbu))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $grid_rows}]

# Clusters
# A cluster goes to the free point nearest its grid point such that it
# touches the grid point's own cell of the grid, and into a soft or partial
# blockage only where the cell has no other room. On the global placements of
# run release-1.0, dropping every grid point that fell in a halo or a
# blockage left registers up to 30 um from a cluster at the partition, beside
# the soft channel along the state macros, and 96 um at the top, in the south
# channel under the partitions. A grid cell without room gets no cluster. The
# cells go in as PLACED, so that detailed placement legalises them among the
# logic.
set tie_nets {}
set spares {}
set untouchable {}
set clusters 0
set moved 0
set in_soft 0
set dropped {}
set counts [dict create]
for { set j 0 } { $j < $grid_rows } { incr j } {
  for { set i 0 } { $i < $columns } { incr i } {
    set x [expr {[$core xMin] + ($i + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($j + 0.5) * $step_y}]
    set cell_box [list [expr {$x - $step_x / 2 - $half_width}] [expr {$y - $step_y / 2}] \
      [expr {$x + $step_x / 2 + $half_width}] [expr {$y + $step_y / 2}]]
    set best [spare_nearest $clear_spans $x $y {*}$cell_box $half_width]
    if { $best eq "" } {
      set best [spare_nearest $usable_spans $x $y {*}$cell_box $half_width]
      if { $best ne "" } {
        incr in_soft
      }
    }
    if { $best eq "" } {
      lappend dropped ${j}_$i
      continue
    }
    lassign $best distance row x
    if { $distance > $row_height } {
      incr moved
    }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set base_y [expr {[$row_box yMin] - ($lines / 2) * $row_height}]
    set left [expr {round($x - $half_width)}]
    set prefix spare_${j}_$i

    set nets {}
    for { set n 1 } { $n <= $ties } { incr n } {
      set net [odb::dbNet_create $block ${prefix}_lo$n]
      lappend nets $net
      lappend tie_nets $net
    }

    set input 0
    for { set k 0 } { $k < $lines } { incr k } {
      set line_y [expr {$base_y + $k * $row_height}]
      set line_row [spare_row_at $block $x [expr {$line_y + $row_height / 2}]]
      set orient [expr {$line_row == "NULL" ? "R0" : [$line_row getOrient]}]
      set cell_x [expr {$left - ($left - [$row_box xMin]) % $site_width}]
      foreach cell [lindex $line_cells $k] {
        lassign $cell type master pins clocked
        set inst [odb::dbInst_create $block $master ${prefix}_$type]
        if { $inst == "NULL" } {
          utl::error FLW 934 "Spares: cannot create ${prefix}_$type"
        }
        $inst setOrient $orient
        $inst setLocation $cell_x $line_y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        set cell_x [expr {$cell_x + [$master getWidth]}]
        dict incr counts [$master getName]

        if { [string match tie* $type] } {
          [$inst findITerm $tie_pin] connect [lindex $nets [expr {[string range $type 3 end] - 1}]]
        } else {
          foreach pin $pins {
            [$inst findITerm $pin] connect [lindex $nets [expr {$input % $ties}]]
            incr input
          }
        }
        if { !$clocked } {
          lappend untouchable $inst
        }
      }
    }
    incr clusters
  }
}

# Supplies and dont_touch
# Supplies are joined first, because global_connect skips a dont_touch
# instance. A spare flop stays touchable, since the flow's clock-tree step
# stops with ODB-0370 on a dont_touch flop.
global_connect
set unpowered 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unpowered
    }
  }
}
if { $unpowered } {
  utl::error FLW 935 "Spares: global_connect left $unpowered supply pins open"
}
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Summary
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} } {
    set std_area [expr {$std_area + [spare_area $master]}]
  }
}
set total_area [expr {$clusters * $cluster_area}]
utl::report [format "Spares: %d clusters on a %d x %d grid, %.2f x %.2f um apart" \
  $clusters $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
utl::report "Spares: $moved clusters moved off their grid point, $in_soft in a soft or partial blockage, [llength $dropped] grid cells without room"
if { [llength $dropped] } {
  utl::report "Spares: grid cells without room (row_column) [join $dropped { }]"
}
utl::report [format "Spares: each cluster %d cells, %d inputs on %d ties, %.3f um2, %d lines of up to %.3f um" \
  [llength $cells] $inputs $ties $cluster_area $lines [expr {double($line_width) / $dbu}]]
dict for {master count} $counts {
  utl::report [format "Spares: %6d %s" $count $master]
}
utl::report [format "Spares: %d cells, %.2f um2, %.2f%% of %.1f um2 of standard cells" \
  [::tcl::mathop::+ {*}[dict values $counts]] $total_area \
  [expr {100.0 * $total_area / $std_area}] $std_area]
