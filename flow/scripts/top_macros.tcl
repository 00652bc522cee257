# Top: partitions west to east u_band1, u_band0, hub, u_band3, u_band2, and the hub's memories

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc width_of { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  return [expr {double([[$inst getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
}

# Partitions
# The western pair is R0 and the eastern pair MY, so that every partition's
# top-facing pins, at its north-east corner, lie on the side nearer the hub.
set gap 12.0
set band_y [expr {$core_y0 + 4.0}]
set band_width [width_of u_band0]
set hub_x0 [expr {$core_x0 + 2 * ($band_width + $gap)}]
set hub_x1 [expr {$core_x1 - 2 * ($band_width + $gap)}]
place_macro -macro_name u_band1 -location [list $core_x0 $band_y] -orientation R0
place_macro -macro_name u_band0 -location [list [expr {$core_x0 + $band_width + $gap}] $band_y] -orientation R0
place_macro -macro_name u_band3 -location [list [expr {$hub_x1 + $gap}] $band_y] -orientation MY
place_macro -macro_name u_band2 -location [list [expr {$hub_x1 + 2 * $gap + $band_width}] $band_y] -orientation MY

# Hub memories
# Pairs along the hub's south edge: history banks of bands 1 and 0, the four
# code tables, history banks of bands 3 and 2. In each pair the west memory is
# MY and the east one R0, so both pin edges face the channel between them.
# The code tables' channels are the wider, since their 256-bit buses leave
# twice the pins of a history bank into them. Whatever the hub has beyond the
# channels' widths is shared out in the same proportion.
set pairs [list \
  {g_history[1].u_bank.u_ram g_history[0].u_bank.u_ram} $::env(TOP_HISTORY_CHANNEL) \
  {g_table[0].u_table.u_ram g_table[1].u_table.u_ram} $::env(TOP_TABLE_CHANNEL) \
  {g_table[2].u_table.u_ram g_table[3].u_table.u_ram} $::env(TOP_TABLE_CHANNEL) \
  {g_history[3].u_bank.u_ram g_history[2].u_bank.u_ram} $::env(TOP_HISTORY_CHANNEL)]
set memory_width 0.0
set channel_width 0.0
foreach {pair channel} $pairs {
  foreach name $pair {
    set memory_width [expr {$memory_width + [width_of $name]}]
  }
  set channel_width [expr {$channel_width + $channel}]
}
set scale [expr {($hub_x1 - $hub_x0 - $memory_width) / $channel_width}]

set x $hub_x0
set channels {}
foreach {pair channel} $pairs {
  lassign $pair west east
  set channel [expr {floor($channel * $scale / 0.054) * 0.054}]
  lappend channels [format %.2f $channel]
  place_macro -macro_name $west -location [list $x $core_y0] -orientation MY
  set x [expr {$x + [width_of $west] + $channel}]
  place_macro -macro_name $east -location [list $x $core_y0] -orientation R0
  set x [expr {$x + [width_of $east]}]
}
utl::report [format "Hub %.1f to %.1f um, memory channels %s um" $hub_x0 $hub_x1 [join $channels ", "]]

# South channel
# Rows below the partitions are kept across the hub and under each
# partition's south pin field, where the buffers of the sample and scan ports
# stand. Without them those buffers went into the hub and the ports' wires
# ran over the partitions and back, up to 350 ps. The segments under the
# partitions are soft blockages, so that global placement keeps hub logic
# out of them: hub logic placed there once took the horizontal tracks under
# u_band0's east end.
set band_y0 [expr {round($band_y * $dbu)}]
set keep [list [list [expr {round($hub_x0 * $dbu)}] [expr {round($hub_x1 * $dbu)}]]]
set fields {}
foreach name {u_band0 u_band1 u_band2 u_band3} {
  set inst [$block findInst $name]
  set field_x0 {}
  set field_x1 {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    if { [$box yMin] > [[$inst getBBox] yMin] } {
      continue
    }
    set field_x0 [expr {$field_x0 eq "" ? [$box xMin] : min($field_x0, [$box xMin])}]
    set field_x1 [expr {$field_x1 eq "" ? [$box xMax] : max($field_x1, [$box xMax])}]
  }
  if { $field_x0 eq "" } {
    error "$name has no pin on its south edge"
  }
  set margin [expr {round(2.0 * $dbu)}]
  lappend keep [list [expr {$field_x0 - $margin}] [expr {$field_x1 + $margin}]]
  lappend fields [list [expr {$field_x0 - $margin}] [expr {$field_x1 + $margin}]]
}

set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $band_y0 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set step [$row getSpacing]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach range $keep {
    lassign $range keep_x0 keep_x1
    set x0 [expr {[$box xMin] + int(ceil(double($keep_x0 - [$box xMin]) / $step)) * $step}]
    set x0 [expr {max($x0, [$box xMin])}]
    set sites [expr {(min($keep_x1, [$box xMax]) - $x0) / $step}]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_$index $site $x0 $y $orient $direction $sites $step
    }
    incr index
  }
  incr rows_cut
}
foreach range $fields {
  lassign $range x0 x1
  set blockage [odb::dbBlockage_create $block $x0 [$core yMin] $x1 $band_y0]
  $blockage setSoft
}
utl::report "South channel: $rows_cut rows kept to the hub and the [llength $fields] partitions' pin fields"

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
