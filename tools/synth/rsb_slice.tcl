# gatesyn script of the slice: gatesyn tools/synth/rsb_slice.tcl OUT_DIR THREADS SDC RTL_FILES..
lassign $argv out_dir threads sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM

# slow corner, LVT first so that flops and clock gates come in LVT; the macro last
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $kit/lef/fakeregfile_128x64.lef
flow_source $kit/setRC.tcl

# cells the layout and scan steps must not meet
# DFFHQx4 has no scan twin; scan flops, latches, falling-edge and asynchronous flops come only by hand
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* DFFASRHQN* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# every register of the RTL keeps its flop and its polarity, so that equivalence pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# leaf clock gates; their test enables go to scan_en with the scan swap
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_rtl -top rsb_slice {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/rsb_slice.v
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
