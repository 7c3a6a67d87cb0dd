source $::env(SLICE_FLOW_DIR)/pins.tcl
source $::env(SLICE_FLOW_DIR)/scan_swap.tcl
