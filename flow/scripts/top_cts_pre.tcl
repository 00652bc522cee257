# Top ahead of the clock tree

# Memory and partition clock pins off the tree
# The tree builder would put the hub memories and the partitions on a macro
# tree of their own. The memories are hung on the register tree after it is
# built. Each partition gets a trunk of its own along the north corridor,
# timed so that its registers meet the hub's (see top_cts_post.tcl).
set ::top_memory_clocks {}
set ::top_band_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { [$master getName] eq "corr_band" } {
      if { $pin_name ne "clk_core" } {
        continue
      }
      lappend ::top_band_clocks [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    } elseif { $pin_name in {clk rclk wclk} } {
      lappend ::top_memory_clocks [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    } else {
      continue
    }
    $iterm disconnect
  }
}
utl::report "Clock pins off the tree: [llength $::top_memory_clocks] memory,\
  [llength $::top_band_clocks] partition"
