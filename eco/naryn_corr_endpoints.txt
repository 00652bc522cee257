u_axi.s_axi_rdata[0]$_DFFE_PP_/D
u_axi.s_axi_rdata[1]$_DFFE_PP_/D
