# Top ahead of the clock tree

# Memory and partition clock pins off the tree
# The tree builder would put the hub memories and the partitions on a macro
# tree of their own. The memories are hung on the register tree after it is
# built. Each partition gets a trunk of its own along the north corridor,
# timed so that its registers meet the hub's (see top_cts_post.tcl). A
# memory behind a clock gate of its own is taken off at the gate's clock pin,
# and the gate is moved beside the memory then.
proc memory_clock_gate { iterm } {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
       || [llength [$net getITerms]] != 2 } {
    return ""
  }
  return [$driver getInst]
}

# The synthesized ICGx1 would give the 25 fF memory clock pin a 330 ps edge
# at SS, so the memories' own gates are sized up here.
set memory_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]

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
      set gate [memory_clock_gate $iterm]
      if { $gate ne "" } {
        $gate swapMaster $memory_gate_master
      set gate_clock [$gate findITerm CLK]
        lappend ::top_memory_clocks [list [$gate getName] CLK [[$gate_clock getNet] getName] \
          [$inst getName] $pin_name]
        $gate_clock disconnect
        continue
      }
      lappend ::top_memory_clocks [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    } else {
      continue
    }
    $iterm disconnect
  }
}
utl::report "Clock pins off the tree: [llength $::top_memory_clocks] memory,\
  [llength $::top_band_clocks] partition"
