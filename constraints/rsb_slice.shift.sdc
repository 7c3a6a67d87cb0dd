# times in ps, loads in fF

# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 37 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so it takes twice the cells' derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# shift mode: every flop takes its scan input, and test_mode opens the root clock gate
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port budgets, half the shift period on each side of the boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half_period 5000

proc budget_inputs {ports} {
  upvar outside outside half_period half_period
  set_input_delay {*}$outside -max $half_period $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {ports} {
  upvar outside outside half_period half_period
  set_output_delay {*}$outside -max $half_period $ports
  set_output_delay {*}$outside -min 0 $ports
}

# scan chains
budget_inputs [get_ports {scan_in[*]}]
budget_outputs [get_ports {scan_out[*]}]

# functional ports, still timed because the macros and the clock gates read them in shift
budget_inputs [get_ports {nack_valid nack_data[*] wupd_valid wupd_data[*] fetch_ready}]
budget_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n wake}]
budget_outputs [get_ports {nack_ready wupd_ready fetch_valid fetch_data[*]}]
budget_outputs [get_ports {evt_duplicate evt_outside evt_discard init_done}]
