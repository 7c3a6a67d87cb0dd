# the slice's constraints of one mode as the routed layout resolves them, with the clock tree's reference
# register in place of the mean arrival
source $::env(SLICE_FLOW_DIR)/libraries.tcl
read_db $::env(SLICE_RESULTS)/6_final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SLICE_VIEW_MODE)
read_sdc $::env(SLICE_VIEW_SDC)
write_sdc -no_timestamp $::env(SLICE_VIEWS_DIR)/rsb_slice.$::env(SLICE_VIEW_MODE).sdc
