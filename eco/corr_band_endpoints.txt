clockgate$_89/ENA
clockgate$_90/ENA
clockgate$_91/ENA
clockgate$_92/ENA
u_cmd.cmd_rsp_err$_SDFFE_PP0P_/D
u_regs.busy_max[0]$_SDFFE_PP0P_/D
u_regs.busy_max[1]$_SDFFE_PP0P_/D
u_regs.busy_max[2]$_SDFFE_PP0P_/D
u_regs.busy_max[3]$_SDFFE_PP0P_/D
u_regs.busy_max[4]$_SDFFE_PP0P_/D
u_regs.busy_max[5]$_SDFFE_PP0P_/D
u_regs.busy_max[6]$_SDFFE_PP0P_/D
u_regs.busy_max[7]$_SDFFE_PP0P_/D
u_regs.busy_max[8]$_SDFFE_PP0P_/D
u_regs.busy_max[9]$_SDFFE_PP0P_/D
u_regs.busy_max[10]$_SDFFE_PP0P_/D
u_regs.busy_max[11]$_SDFFE_PP0P_/D
u_regs.busy_max[12]$_SDFFE_PP0P_/D
u_regs.switch_max[0]$_SDFFE_PP0P_/D
u_regs.switch_max[1]$_SDFFE_PP0P_/D
u_regs.switch_max[2]$_SDFFE_PP0P_/D
u_regs.switch_max[3]$_SDFFE_PP0P_/D
