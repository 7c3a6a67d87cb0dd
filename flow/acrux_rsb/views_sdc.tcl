# the constraints of one mode as sign-off reads them on the routed and extracted layout, where each port budget
# counts from the register nearest the mean clock arrival; the slices are timed by their slow view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(TOP_SLICE_VIEWS)/rsb_slice_slow.lib

read_db $::env(TOP_RESULTS)/6_final.odb
read_spef $::env(TOP_VIEW_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(TOP_VIEW_MODE)
read_sdc $::env(TOP_VIEW_SDC)
write_sdc -no_timestamp $::env(TOP_VIEW_OUT)/acrux_rsb.$::env(TOP_VIEW_MODE).sdc
