# times in ps, loads in fF

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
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

# test pins
if {[info exists ::env(SIGNOFF_MODE)]} {
  # sign-off times the functional mode with shift off and the test bypass closed; the flow leaves both pins free so that shift paths get hold repair
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# port budgets, flop to pin with half the period on each side of the boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half_period 625

# the flow pads input hold by 40 ps: the register that carries the mean clock arrival at the tree is not the
# one nearest the mean once the tree is routed and extracted, and sign-off saw ports miss hold by 18 ps
set earliest_input [expr {[info exists ::env(SIGNOFF_MODE)] ? 0 : -40}]

proc budget_inputs {ports} {
  upvar outside outside half_period half_period earliest_input earliest_input
  set_input_delay {*}$outside -max $half_period $ports
  set_input_delay {*}$outside -min $earliest_input $ports
}

proc budget_outputs {ports} {
  upvar outside outside half_period half_period
  set_output_delay {*}$outside -max $half_period $ports
  set_output_delay {*}$outside -min 0 $ports
}

# nack lane
budget_inputs [get_ports {nack_valid nack_data[*]}]
budget_outputs [get_ports nack_ready]

# window lane
budget_inputs [get_ports {wupd_valid wupd_data[*]}]
budget_outputs [get_ports wupd_ready]

# fetch port
budget_outputs [get_ports {fetch_valid fetch_data[*]}]
budget_inputs [get_ports fetch_ready]

# configuration bus
budget_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]

# event pulses
budget_outputs [get_ports {evt_duplicate evt_outside evt_discard}]

# reset, wake and initialization
budget_inputs [get_ports {rst_n wake}]
budget_outputs [get_ports init_done]

# scan
budget_inputs [get_ports {scan_en test_mode scan_in[*]}]
budget_outputs [get_ports {scan_out[*]}]
