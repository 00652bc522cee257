# Top pins: host, dump, clocks and scan over the hub, each band's samples below its partition

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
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
# Each port that meets exactly one partition pin stands right below it, on
# the die's south edge, so that its wire only crosses the 4 um south channel.
set pin_window 1.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set band_pins {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock]
         && [string match u_band* [[$iterm getInst] getName]] } {
      lappend band_pins $iterm
    }
  }
  if { [llength $band_pins] != 1 } {
    continue
  }
  set box [[lindex $band_pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$x - $pin_window}] [expr {$x + $pin_window}]] \
    -pin_names [list [$bterm getName]]
}

# Scan controls and the top's own chains below the hub
set_io_pin_constraint -region bottom:$hub_x0-$hub_x1 \
  -pin_names [port_names {scan_en scan_mode scan_in[20] scan_in[21] scan_in[22] scan_out[20] scan_out[21] scan_out[22]}]
