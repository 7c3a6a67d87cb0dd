# one corner a session: with several loaded, every timing model takes the slow corner's clock-to-output,
# which hides hold at the top
source $::env(SLICE_FLOW_DIR)/libraries.tcl
read_db $::env(SLICE_RESULTS)/6_final.odb
set views $::env(SLICE_VIEWS_DIR)
set name $::env(SLICE_VIEW_NAME)

# parasitics, from the kit's one set of extraction rules at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/rsb_slice_$name.spef
read_spef $views/rsb_slice_$name.spef

# timing model
# The constraints leave out the boundary's driving cell, which the model would count into every arc and so
# make hold at the top look better than it is.
set ::clock_tree_built 1
read_sdc $views/rsb_slice.model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name rsb_slice_$name $views/rsb_slice_$name.lib
report_checks -path_delay min_max -format end -group_path_count 5 -digits 1 > $views/rsb_slice_$name.timing.txt

# abstract and netlist
if {$name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rsb_slice.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/rsb_slice.v
}
