# one corner a session: with several loaded, every timing model takes the slow corner's clock-to-output,
# which hides hold at the top
source $::env(SLICE_FLOW_DIR)/libraries.tcl
read_db $::env(SLICE_RESULTS)/6_final.odb
set out $::env(SLICE_VIEW_OUT)
set name $::env(SLICE_VIEW_NAME)

# parasitics of the flow's own extraction, which serves every corner because the kit has one set of rules
read_spef $::env(SLICE_VIEW_SPEF)

# timing model
# The constraints leave out the boundary's driving cell, which the model would count into every arc and so
# make hold at the top look better than it is.
set ::clock_tree_built 1
read_sdc $::env(SLICE_VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name rsb_slice_$name $out/rsb_slice_$name.lib
report_checks -path_delay min_max -format end -group_path_count 5 -digits 1 > $out/rsb_slice_$name.timing.txt

# abstract and netlist
if {$name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rsb_slice.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/rsb_slice.v
}
