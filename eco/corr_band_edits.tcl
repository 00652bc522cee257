# Release 1.3 in the partition: a write to PERF clears both figures and completes with OKAY

# Taps of the command port and the reset
expect_driver _07847_ _26806_ Y
expect_driver _02041_ {u_cmd.decode$_SDFFE_PP0P_} QN
expect_driver _07846_ _26805_ Y
expect_driver _02040_ {u_cmd.write$_SDFFE_PP0P_} QN
expect_driver _02195_ {u_cmd.addr\[0\]$_SDFFE_PP0P_} QN
expect_driver _02196_ {u_cmd.addr\[1\]$_SDFFE_PP0P_} QN
expect_driver _07132_ _26091_ Y
expect_driver net2595 rebuffer2600 Y
expect_driver net2478 rebuffer2483 Y
expect_driver net2476 rebuffer2481 Y
expect_driver net2485 rebuffer2490 Y

# PERF write decode, in cluster 6_3 beside the command port
# spare_6_3_nand20: decode & is_control, inverted (_07847_ is decode, _07846_ is_control)
eco_connect spare_6_3_nand20 A _07847_
eco_connect spare_6_3_nand20 B _07846_
eco_connect spare_6_3_nand20 Y eco_control_n

# spare_6_3_nor20: decode & is_control & write (_02040_ is write inverted)
eco_connect spare_6_3_nor20 A eco_control_n
eco_connect spare_6_3_nor20 B _02040_
eco_connect spare_6_3_nor20 Y eco_control_write

# spare_6_3_nor21: addr[0] & !addr[1] (_02195_ is addr[0] inverted, _07132_ is addr[1])
eco_connect spare_6_3_nor21 A _02195_
eco_connect spare_6_3_nor21 B _07132_
eco_connect spare_6_3_nor21 Y eco_index_odd

# spare_6_3_nand21: control write to an odd word below 2, inverted
eco_connect spare_6_3_nand21 A eco_control_write
eco_connect spare_6_3_nand21 B eco_index_odd
eco_connect spare_6_3_nand21 Y eco_perf_write_odd_n

# spare_6_3_oai210: the figures' load term, reset or PERF write
# (net2595 is addr[2], net2478 the core reset's release)
eco_connect spare_6_3_oai210 A1 eco_perf_write_odd_n
eco_connect spare_6_3_oai210 A2 net2595
eco_connect spare_6_3_oai210 B net2478
eco_connect spare_6_3_oai210 Y eco_perf_load

# Figures' clock gates: the reset term of each enable becomes the load term
# (_27698_ drives the enable of busy_max's three gates, _27710_ switch_max's)
eco_connect _27698_ B1 eco_perf_load
eco_connect _27698_ B2 eco_perf_load
eco_connect _27710_ B1 eco_perf_load
eco_connect _27710_ B2 eco_perf_load

# spare_5_4_inv0, beside the figures: their data is kept only outside a load
eco_connect spare_5_4_inv0 A eco_perf_load
eco_connect spare_5_4_inv0 Y eco_perf_keep

# Figures' data: the reset gate in front of each register's D takes the keep
# term. busy_max[0]'s gate (_27716_) also feeds busy_count's next state, so
# that register gets a spare of its own below.
set figure_gates {
  _37786_ _37787_ _37788_ _37789_ _37790_ _37791_ _37792_ _37793_
  _37794_ _37795_ _37796_ _37797_ _29153_ _29154_ _29155_ _29156_
}
foreach gate $figure_gates {
  if { [[[eco_inst $gate] findITerm B] getNet] ne [eco_net net2478] } {
    utl::error FLW 954 "ECO: $gate/B is not on the core reset's release"
  }
  eco_connect $gate B eco_perf_keep
}

# spare_5_4_nor20: busy_max[0]'s data, busy_count[0] outside a load
# (_02635_ is busy_count[0] inverted)
expect_driver _02635_ {u_sequencer.busy_count\[0\]$_SDFFE_PP1P_} QN
eco_connect spare_5_4_nor20 A _02635_
eco_connect spare_5_4_nor20 B eco_perf_load
eco_connect spare_5_4_nor20 Y eco_busy_data0
eco_connect {u_regs.busy_max\[0\]$_SDFFE_PP0P_} D eco_busy_data0

# PERF error term, in cluster 6_3
# spare_6_3_aoi220: addr[1] | !addr[2], so that the error decode keeps word 5
# (BLOCKS) and drops word 1 (PERF); its B pins stay tied low
eco_connect spare_6_3_aoi220 A1 _02196_
eco_connect spare_6_3_aoi220 A2 net2595
eco_connect spare_6_3_aoi220 Y eco_error_index
eco_connect _27617_ C1 eco_error_index
