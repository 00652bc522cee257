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
# The column's foot goes on a boundary of a row pair, or the rails under it
# leave a sliver that the grid cannot reach.
set foot [expr {$core_y1 - [llength $state_rams] * $ram_height}]
set foot [expr {$core_y0 + floor(($foot - $core_y0) / 0.54) * 0.54}]
set y [expr {$foot + [llength $state_rams] * $ram_height}]
foreach name $state_rams {
  set y [expr {$y - $ram_height}]
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY
}
set column_east [expr {$core_x0 + $ram_width}]

# Sample banks
# A mirrored pair on the south edge east of the column. The west bank is MY and
# the east one R0, so both pin edges face the channel between them, where the
# ingress sits.
set banks [macros_of $block fakeregfile_128x64]
lassign [master_size $block fakeregfile_128x64] bank_width bank_height
set channel 16.0
set bank_west_x [expr {$column_east + 2 * $halo_x}]
set bank_east_x [expr {$bank_west_x + $bank_width + $channel}]
place_macro -macro_name [lindex $banks 0] -location [list $bank_west_x $core_y0] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $bank_east_x $core_y0] -orientation R0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
