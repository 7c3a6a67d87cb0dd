# every setup endpoint of the flat design at SS, one line each, for the spare plan's reach table
foreach library $::env(REACH_LIBS) { read_liberty $library }
read_verilog $::env(REACH_SLICE_NETLIST)
read_verilog $::env(REACH_TOP_NETLIST)
link_design acrux_rsb
read_spef $::env(REACH_TOP_SPEF)
foreach slice [get_cells -filter "ref_name == rsb_slice" *] {
  read_spef -path [get_full_name $slice] $::env(REACH_SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $::env(REACH_REPORT)
