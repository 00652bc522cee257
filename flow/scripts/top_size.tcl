# Top strip: four partitions and the hub in a row

set db [ord::get_db]
set band [$db findMaster corr_band]
set dbu [[$db getTech] getDbUnitsPerMicron]
set band_width [expr {double([$band getWidth]) / $dbu}]
set band_height [expr {double([$band getHeight]) / $dbu}]

# North corridor, partitions, south channel
set core_height [expr {12.0 + $band_height + 4.0}]
# Four partitions, the hub, and 12 um between neighbours
# The hub is 236 um wide, or wider where its memories need it to leave
# TOP_TABLE_CHANNEL um between the two code tables of each pair and
# TOP_HISTORY_CHANNEL um between the two history banks.
set memory_width 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ne "corr_band" } {
    set memory_width [expr {$memory_width + double([$master getWidth]) / $dbu}]
  }
}
set hub_width [expr {max(236.0, $memory_width
  + 2 * $::env(TOP_TABLE_CHANNEL) + 2 * $::env(TOP_HISTORY_CHANNEL))}]
set core_width [expr {4 * $band_width + 4 * 12.0 + $hub_width}]

# Round up to whole rows and sites.
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::report [format "Partition %.3f x %.3f um, hub %.3f um, top core %.3f x %.3f um" \
  $band_width $band_height $hub_width $core_width $core_height]
