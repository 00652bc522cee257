# Core size from the netlist's area

# The core is sized here, so the stock utilization method is switched off.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
unset ::env(CORE_UTILIZATION)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Areas after synthesis
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [regsub {^DFFHQNx([0-9])} [$master getName] {SDFHx\1} twin_name] } {
    set twin [$db findMaster $twin_name]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# Growth to the routed layout, as shares of the logic and scan flops: clock
# tree, taps and repair other than hold (FLOORPLAN_GROWTH), and the hold
# buffers (FLOORPLAN_HOLD). The spare cells then take SPARE_SHARE of the
# final cell area. The shares are percentages measured on a routed run.
set growth [expr {1.0 + ($::env(FLOORPLAN_GROWTH) + $::env(FLOORPLAN_HOLD)) / 100.0}]
set final_cells [expr {($cell_area + $scan_area) * $growth / (1.0 - $::env(SPARE_SHARE) / 100.0)}]
set core_area [expr {($final_cells + $macro_area) / $utilization}]

set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Cells %.0f um2 (scan flops add %.0f), macros %.0f um2" \
  $cell_area $scan_area $macro_area]
utl::report [format "Core %.3f x %.3f um for %.0f%% utilization, die %s" \
  $core_width $core_height [expr {$utilization * 100}] $::env(DIE_AREA)]
