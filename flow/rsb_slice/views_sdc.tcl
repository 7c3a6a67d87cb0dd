# the constraints of one mode as sign-off reads them on the routed and extracted layout, where each port budget
# counts from the register nearest the mean clock arrival
source $::env(SLICE_FLOW_DIR)/libraries.tcl
read_db $::env(SLICE_RESULTS)/6_final.odb
read_spef $::env(SLICE_VIEW_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SLICE_VIEW_MODE)
read_sdc $::env(SLICE_VIEW_SDC)
write_sdc -no_timestamp $::env(SLICE_VIEW_OUT)/rsb_slice.$::env(SLICE_VIEW_MODE).sdc
