# Functional ECO, first step: the edits on the base's routed database
read_db $::env(ECO_BASE_ODB)

set changed_nets {}
set used_spares {}

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "ECO: no instance $name"
  }
  return $inst
}

proc eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 951 "ECO: no net $name"
  }
  return $net
}

# The base netlist's names are synthesis names, so each net that a patch
# taps is checked against the register or gate at its end. A different
# base stops the script here.
proc expect_driver { net_name inst_name pin_name } {
  set driver [[eco_net $net_name] getFirstOutput]
  if { $driver == "NULL" || [[$driver getInst] getName] ne $inst_name
       || [[$driver getMTerm] getName] ne $pin_name } {
    utl::error FLW 952 "ECO: $net_name is not driven by $inst_name/$pin_name"
  }
}

proc expect_pin { inst_name pin_name net_name } {
  set net [[[eco_inst $inst_name] findITerm $pin_name] getNet]
  if { $net == "NULL" || [$net getName] ne $net_name } {
    utl::error FLW 953 "ECO: $inst_name/$pin_name is not on $net_name"
  }
}

# Moves one pin onto a net, new or existing, and records both nets as changed
proc eco_connect { inst_name pin_name net_name } {
  set block [ord::get_db_block]
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]

  # Spares and their tie nets are dont_touch, which stops a reconnection.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { $old != "NULL" } {
    lappend ::changed_nets [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::changed_nets $net_name
  if { [string match spare_* $inst_name] } {
    lappend ::used_spares $inst_name
  }
}

source $::env(ECO_EDITS)
set changed_nets [lsort -unique $changed_nets]
set used_spares [lsort -unique $used_spares]

# Changed nets lose their wires: each is routed again as a whole
set block [ord::get_db_block]
foreach name $changed_nets {
  set wire [[eco_net $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set list [open $::env(ECO_CHANGED_NETS) w]
puts $list [join $changed_nets \n]
close $list
set list [open $::env(ECO_USED_SPARES) w]
puts $list [join $used_spares \n]
close $list
utl::report "ECO: [llength $changed_nets] changed nets, [llength $used_spares] spares used"

write_def $::env(ECO_EDITED_DEF)
