# views of one corner (SS unless SLICE_CORNER names TT or FF), for sessions outside the stock flow
set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set corner [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# the register file has one typical view, read at every corner
read_liberty $lib_dir/fakeregfile_128x64.lib
