# one corner a session: with several loaded, every timing model takes the slow corner's clock-to-output,
# which hides hold at the level above
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(TOP_CORNER)
set name $::env(TOP_VIEW_NAME)
set out $::env(TOP_VIEW_OUT)

# libraries of the corner, the slice's view of the same corner, and the register file's typical view
foreach vt {LVT RVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(TOP_SLICE_VIEWS)/rsb_slice_$name.lib

# layout and the flow's own extraction, which serves every corner because the kit has one set of rules
read_db $::env(TOP_RESULTS)/6_final.odb
read_spef $::env(TOP_VIEW_SPEF)

# timing model
# The constraints leave out the boundary's driving cell, which the model would count into every arc.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name acrux_rsb_$name $out/acrux_rsb_$name.lib
report_checks -path_delay min_max -format end -group_path_count 5 -digits 1 > $out/acrux_rsb_$name.timing.txt

# abstract and netlist
if {$name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/acrux_rsb.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/acrux_rsb.v
}
