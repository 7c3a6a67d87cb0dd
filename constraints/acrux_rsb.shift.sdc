# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# shift mode holds the scan enable high and the test mode high, which opens every clock gate and takes the core
# reset from its pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set bus_ports [at_mean_arrival hclk]

# hclk ports, chain 16 among them
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready hresetn scan_in[16]}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[16]}]
set_input_delay {*}$bus_ports -max 2000 $bus_inputs
set_input_delay {*}$bus_ports -min 0 $bus_inputs
set_output_delay {*}$bus_ports -max 2000 $bus_outputs
set_output_delay {*}$bus_ports -min 0 $bus_outputs

# core_clk ports, the core reset and chains 0 to 15 among them
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {nack*_valid nack*_data* wupd*_valid wupd*_data* fetch*_ready core_rst_n scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {nack*_ready wupd*_ready fetch*_valid fetch*_data*} $core_scan_out]]
set_input_delay {*}$core_ports -max 2000 $core_inputs
set_input_delay {*}$core_ports -min 0 $core_inputs
set_output_delay {*}$core_ports -max 2000 $core_outputs
set_output_delay {*}$core_ports -min 0 $core_outputs

# clock crossings
# No chain changes clock, but the handshake between the asynchronous clocks is still wired to the data pins of its
# synchronizers and held registers. It keeps the functional mode's bound, and hold is not checked. The bound starts
# at the hclk registers, because the test mode takes hresetn past its core synchronizer straight to the core
# registers' resets, and that path is timed as an input at the shift period like core_rst_n.
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks core_clk]
# no hold check from hclk into core_clk, for the reason above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# setup bound of one core cycle from core_clk into hclk
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# no hold check from core_clk into hclk, for the reason above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
