# patterns as fnmatch reads them, where [[] stands for a literal bracket
u_regs.bus_state_q[[]0]*
u_regs.bus_state_q[[]1]*
u_regs.hreadyout_q*
u_regs.hresp_q*
u_regs.hrdata_q*
# the new flop
u_regs.error_flag_q*
