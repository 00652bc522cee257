# Partition macros: the channel state column on the west edge, sample banks on the south edge

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc master_size { block master_name } {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Distance between a master's VDD bars on M4
proc bar_period { block master_name } {
  set bars {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if { [$mterm getSigType] ne "POWER" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq "M4" } {
          lappend bars [$box yMin]
        }
      }
    }
  }
  set bars [lsort -integer -unique $bars]
  if { [llength $bars] < 2 } {
    error "$master_name has fewer than two VDD bars on M4"
  }
  return [expr {double([lindex $bars 1] - [lindex $bars 0]) / [$block getDbUnitsPerMicron]}]
}

# Lowest or highest y of a bus's pins on a master, in microns
proc pin_span { block master_name bus end } {
  set found {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if { ![string match "${bus}\\\[*" [$mterm getName]] } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [$box yMin] [$box yMax]
      }
    }
  }
  if { ![llength $found] } {
    error "$master_name has no pins of bus $bus"
  }
  return [expr {double([tcl::mathfunc::$end {*}$found]) / [$block getDbUnitsPerMicron]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# State and accumulator memories
# Stacked from the north corner down. MY turns their pins, which are on the
# west edge of the master, towards the lanes.
set state_rams [macros_of $block fakeram7_64x256]
lassign [master_size $block fakeram7_64x256] ram_width ram_height
# The stack is set out from a foot on a boundary of a row pair, or the rails
# under it leave a sliver that the grid cannot reach.
set foot [expr {$core_y1 - [llength $state_rams] * $ram_height}]
set foot [expr {$core_y0 + floor(($foot - $core_y0) / 0.54) * 0.54}]

# Each macro below the first drops by one period of its M4 supply bars. Where
# the two abutted, the access to the upper macro's lowest pin broke M4 spacing
# to the lower one. A whole period keeps the grid's vias on the bars and the
# pins on their tracks.
set ram_gap [bar_period $block fakeram7_64x256]
set y [expr {$foot + [llength $state_rams] * $ram_height + $ram_gap}]
foreach name $state_rams {
  set y [expr {$y - $ram_height - $ram_gap}]
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY
}
set column_east [expr {$core_x0 + $ram_width}]
set column_foot $y

# Sample banks
# A mirrored pair on the south edge east of the column. The west bank is MY and
# the east one R0, so both pin edges face the channel between them, where the
# ingress sits.
set banks [macros_of $block fakeregfile_128x64]
lassign [master_size $block fakeregfile_128x64] bank_width bank_height
set channel 16.0
set bank_west_x [expr {$column_east + 2 * $halo_x}]
set bank_east_x [expr {$bank_west_x + $bank_width + $channel}]

# The east bank goes a quarter of the M5 pitch further east. At the plain x
# the router left about 300 M4 spacing faults and shorts against the bank's
# own supply bars along its pin edge, and as many a whole pitch (48 nm) east.
# A quarter pitch east it closed clean, where 12 nm west left 111 faults and
# half a pitch east three.
set m5_pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set bank_east_x [expr {$bank_east_x + $m5_pitch / 4}]
place_macro -macro_name [lindex $banks 0] -location [list $bank_west_x $core_y0] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $bank_east_x $core_y0] -orientation R0

# Pin-side channel and mouth of the column
# The memories' read and write words leave the column's east edge on M4 and
# run north and south in front of it to the load logic near the junction of
# the two macros. With cells up to the halo, the vertical tracks there ran
# over capacity. A soft blockage keeps global placement two halos further
# off the pins along the whole column. In front of the junction, from the
# lower macro's write word to the upper macro's read word, cells are held to
# half density over the next 12 um. The trials that stopped at 8 um moved the
# overflow to its east edge.
set channel_x0 [expr {$column_east + $halo_x}]
set channel_x1 [expr {$channel_x0 + 2 * $halo_x}]
create_blockage -soft -region [list $channel_x0 [expr {$column_foot - $halo_y}] $channel_x1 $core_y1]

set mouth_y0 [expr {$column_foot + [pin_span $block fakeram7_64x256 wd_in min]}]
set mouth_y1 [expr {$column_foot + $ram_height + $ram_gap + [pin_span $block fakeram7_64x256 rd_out max]}]
create_blockage -max_density 50 -region [list $channel_x1 $mouth_y0 [expr {$channel_x1 + 12.0}] $mouth_y1]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
