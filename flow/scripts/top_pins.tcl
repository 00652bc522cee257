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
  -pin_names [port_names {clk_core clk_cfg rst_core_n rst_cfg_n epoch dump_* s_axi_* scan_*}]

# Sample ports
foreach k {0 1 2 3} {
  set_io_pin_constraint -region bottom:[x_range u_band$k] \
    -pin_names [port_names [list clk_smp$k rst_smp${k}_n smp${k}_data*]]
}
