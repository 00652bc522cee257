# Top pins: host, dump, clocks and scan over the hub, each band's samples below its partition

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc x_range { inst_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $inst_name] getBBox]
  return [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# Hub ports
# The hub lies between u_band0 and u_band3.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hub_x0 [expr {double([[[$block findInst u_band0] getBBox] xMax]) / $dbu + 12.0}]
set hub_x1 [expr {double([[[$block findInst u_band3] getBBox] xMin]) / $dbu - 12.0}]
set_io_pin_constraint -region top:$hub_x0-$hub_x1 \
  -pin_names [port_names {clk_core clk_cfg rst_core_n rst_cfg_n epoch dump_* s_axi_*}]

# Sample and scan ports
# Each band's samples and its five chains sit below its partition, whose own
# sample and scan pins are on its south edge.
foreach k {0 1 2 3} {
  set chains {}
  for {set i [expr {5 * $k}]} {$i < 5 * $k + 5} {incr i} {
    lappend chains "scan_in\[$i\]" "scan_out\[$i\]"
  }
  set_io_pin_constraint -region bottom:[x_range u_band$k] \
    -pin_names [concat [port_names [list clk_smp$k rst_smp${k}_n smp${k}_data*]] [port_names $chains]]
}

# Scan controls and the top's own chains below the hub
set_io_pin_constraint -region bottom:$hub_x0-$hub_x1 \
  -pin_names [port_names {scan_en scan_mode scan_in[20] scan_in[21] scan_in[22] scan_out[20] scan_out[21] scan_out[22]}]
