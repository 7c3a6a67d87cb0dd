# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so its delays get a wider derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# test pins
# functional mode holds the test mode low, so that the resets come through their synchronizers. Sign-off holds the
# scan enable low as well. The flow leaves it free, so that its net is buffered for slew and the shift paths get
# hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set bus_ports [at_mean_arrival hclk]

# The flow pads the inputs' hold by ACRUX_INPUT_HOLD_PAD_PS, which its settings give with the reason. Sign-off,
# flat timing and the views take the budgets as they stand.
set earliest_input 0
if {[info exists ::env(ACRUX_INPUT_HOLD_PAD_PS)] && ![info exists ::env(SIGNOFF_MODE)]} {
  set earliest_input [expr {-$::env(ACRUX_INPUT_HOLD_PAD_PS)}]
}

# nack lanes
set_input_delay {*}$core_ports -max 625 [get_ports {nack*_valid nack*_data*}]
set_input_delay {*}$core_ports -min $earliest_input [get_ports {nack*_valid nack*_data*}]
set_output_delay {*}$core_ports -max 625 [get_ports nack*_ready]
set_output_delay {*}$core_ports -min 0 [get_ports nack*_ready]

# window update lanes
set_input_delay {*}$core_ports -max 500 [get_ports {wupd*_valid wupd*_data*}]
set_input_delay {*}$core_ports -min $earliest_input [get_ports {wupd*_valid wupd*_data*}]
set_output_delay {*}$core_ports -max 500 [get_ports wupd*_ready]
set_output_delay {*}$core_ports -min 0 [get_ports wupd*_ready]

# fetch ports
set_input_delay {*}$core_ports -max 560 [get_ports fetch*_ready]
set_input_delay {*}$core_ports -min $earliest_input [get_ports fetch*_ready]
set_output_delay {*}$core_ports -max 560 [get_ports {fetch*_valid fetch*_data*}]
set_output_delay {*}$core_ports -min 0 [get_ports {fetch*_valid fetch*_data*}]

# ahb-lite and its reset, which is released on an hclk edge
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$bus_ports -max 1000 $bus_inputs
set_input_delay {*}$bus_ports -min $earliest_input $bus_inputs
set_output_delay {*}$bus_ports -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$bus_ports -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# scan chains, timed in this mode too; chain 16 holds the hclk registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_ports -max 625 [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core_ports -min $earliest_input [get_ports [concat $core_scan_in scan_en test_mode]]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # In the flow scan_en is timed as a functional input only so that its net is repaired. Shift holds it for a
  # whole 10 ns cycle, so it gets the cycle without a budget here.
  set_input_delay {*}$core_ports -max 0 [get_ports scan_en]
}
set_output_delay {*}$core_ports -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core_ports -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus_ports -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$bus_ports -min $earliest_input [get_ports {scan_in[16]}]
set_output_delay {*}$bus_ports -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$bus_ports -min 0 [get_ports {scan_out[16]}]

# asynchronous reset
# core_rst_n reaches only its synchronizer in this mode, and the bound keeps its wire within one core cycle
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer makes a hold check on the reset pin meaningless
set_false_path -hold -from [get_ports core_rst_n]
# In functional mode hresetn reaches the core domain only through the bus reset's register and synchronizer in
# rsb_reset. Its test-mode bypass into the crossing reset is held off by the case analysis on test_mode, but
# synthesis can merge that bypass into gates whose other inputs keep its arc alive for the timer: on release
# 1.4's first top, 283 core registers read hresetn through such gates, 260 ps short of a budget that the input
# delay had already spent. Synthesis and the flow therefore leave that path untimed, so that they do not spend
# the design on it. Sign-off keeps the crossing bound on it, and a netlist in which the merged path exists fails
# there (it did, on that first top).
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_ports hresetn] -to [get_clocks core_clk]
}

# clock crossings
# hclk and core_clk are asynchronous. Every path between them ends at a synchronizer or at a register that loads
# only after a synchronized handshake, so setup is bounded to one core cycle and hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# no hold check from hclk into core_clk, for the reason above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# setup bound of one core cycle from core_clk into hclk
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# no hold check from core_clk into hclk, for the reason above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
