# Release 1.3 at the top: ID reads 32'h4E43_0002

# ID differs from release 1.2's in bits 0 and 1, and CONFIG is 0 in both
# bits. In the base, s_axi_rdata[0] takes the core data or the ID term
# (_37640_, an OAI21) and s_axi_rdata[1] the core data alone (_37641_, a
# NOR2). Each gate's data input moves to the other bit, and the two registers
# swap gates, so no spare is needed.

# Base as expected
set rdata0 {u_axi.s_axi_rdata\[0\]$_DFFE_PP_}
set rdata1 {u_axi.s_axi_rdata\[1\]$_DFFE_PP_}
set bridge0 {u_bridge.rsp_rdata\[0\]$_DFFE_PP_}
set bridge1 {u_bridge.rsp_rdata\[1\]$_DFFE_PP_}
expect_pin $bridge0 QN _01199_
expect_pin $bridge1 QN _01200_
expect_pin _37640_ A1 _01199_
expect_pin _37640_ Y _18790_
expect_pin _37641_ A _01200_
expect_pin _37641_ Y _18791_
expect_pin $rdata0 D _18790_
expect_pin $rdata1 D _18791_

# _37640_: core data bit 1 or the ID term
eco_connect _37640_ A1 _01200_

# _37641_: core data bit 0 alone
eco_connect _37641_ A _01199_

# s_axi_rdata[0] takes _37641_, s_axi_rdata[1] takes _37640_
eco_connect $rdata0 D _18791_
eco_connect $rdata1 D _18790_
