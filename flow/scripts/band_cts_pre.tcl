# Partition ahead of the clock tree

# Macro shifts
# Each entry of BAND_MACRO_SHIFTS (instance, x and y in microns) moves a placed
# macro before the tree is built and the cells are legalized again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name shift_x shift_y} $::env(BAND_MACRO_SHIFTS) {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($shift_x * $dbu)}] [expr {$y + round($shift_y * $dbu)}]
  $inst setPlacementStatus $status
  utl::report "$name moved by ($shift_x, $shift_y) um"
}

# Memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own, far
# from the registers they talk to. Their clock pins are taken off here and
# hung on the register tree after it is built.
set ::band_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {clk rclk wclk} } {
      continue
    }
    lappend ::band_memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Memory clock pins off the tree: [llength $::band_memory_clocks]"
