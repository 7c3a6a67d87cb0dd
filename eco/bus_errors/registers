# the registers whose next state release 1.4 changes, and the new error flag
u_regs.hrdata_q*
u_regs.hresp_q*
u_regs.hreadyout_q*
u_regs.bus_state_q[[]0]*
u_regs.error_flag_q*
