# Partition pins: the top's ports at the north-east corner, samples and scan on the south edge

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Ports to the top
# In the east half of the north edge, so they face the hub once the partition
# is placed (R0 west of the hub, MY east of it).
set north_begin [expr {$die_x1 / 2}]
set north_end [expr {$die_x1 - 2.0}]
set_io_pin_constraint -region top:$north_begin-$north_end \
  -pin_names [port_names {clk_core rst_core_n epoch* fetch_* res_* cmd_*}]

# Sample ports
# Over the channel between the two sample banks, where the ingress sits.
set bank_x {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set box [$inst getBBox]
    lappend bank_x [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
set bank_x [lsort -real $bank_x]
set_io_pin_constraint -region bottom:[lindex $bank_x 1]-[lindex $bank_x 2] \
  -pin_names [port_names {clk_smp rst_smp_n smp_data*}]

# Scan ports
# East of the sample banks, on the south edge with the top's scan ports below.
set scan_begin [expr {[lindex $bank_x 3] + 2.0}]
set scan_end [expr {$die_x1 - 2.0}]
set_io_pin_constraint -region bottom:$scan_begin-$scan_end \
  -pin_names [port_names {scan_*}]
