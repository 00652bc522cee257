# Partition ahead of the clock tree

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
