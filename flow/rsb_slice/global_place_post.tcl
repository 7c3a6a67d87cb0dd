source $::env(SLICE_FLOW_DIR)/scan_stitch.tcl

# spare cells, outside the chains just stitched
source $::env(SLICE_FLOW_DIR)/../spares.tcl
insert_spares
