# Top strip: four partitions and the hub in a row

set db [ord::get_db]
set band [$db findMaster corr_band]
set dbu [[$db getTech] getDbUnitsPerMicron]
set band_width [expr {double([$band getWidth]) / $dbu}]
set band_height [expr {double([$band getHeight]) / $dbu}]

# North corridor, partitions, south channel
set core_height [expr {12.0 + $band_height + 4.0}]
# Four partitions, the hub, and 12 um between neighbours
set core_width [expr {4 * $band_width + 4 * 12.0 + 236.0}]

# Round up to whole rows and sites.
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::report [format "Partition %.3f x %.3f um, top core %.3f x %.3f um" \
  $band_width $band_height $core_width $core_height]
