# Partition ahead of the clock tree

# Memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own, far
# from the registers they talk to. Their clock pins are taken off here and
# hung on the register tree after it is built. A memory behind a clock gate
# of its own is taken off at the gate's clock pin, and the gate is moved
# beside the memory then.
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

set ::band_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { $pin_name ni {clk rclk wclk} } {
      continue
    }
    set gate [memory_clock_gate $iterm]
    if { $gate ne "" } {
      $gate swapMaster $memory_gate_master
      set gate_clock [$gate findITerm CLK]
      lappend ::band_memory_clocks [list [$gate getName] CLK [[$gate_clock getNet] getName] \
        [$inst getName] $pin_name]
      $gate_clock disconnect
    } else {
      lappend ::band_memory_clocks [list [$inst getName] $pin_name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::report "Memory clock pins off the tree: [llength $::band_memory_clocks]"
