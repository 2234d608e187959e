# Released registers whose next-state logic the depth error log changes, by synthesis name
u_regs.read_q[8]$_SDFF_PP0_
u_regs.read_q[9]$_SDFF_PP0_
u_regs.read_q[10]$_SDFF_PP0_
u_regs.read_q[11]$_SDFF_PP0_
u_regs.read_q[12]$_SDFF_PP0_
u_regs.u_sync_status.first_stage[1]$_DFF_P_
