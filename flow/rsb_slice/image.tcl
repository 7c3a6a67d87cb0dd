# picture of the slice (the placed DEF unless SLICE_IMAGE_DEF names another): macros, cells and the M5
# straps, without rails and vias
source $::env(SLICE_FLOW_DIR)/libraries.tcl
source $::env(SLICE_FLOW_DIR)/lefs.tcl
read_def [expr {[info exists ::env(SLICE_IMAGE_DEF)] ? $::env(SLICE_IMAGE_DEF) : "$::env(SLICE_PLACED)/rsb_slice.def"}]

set hidden {Layers/M1 Layers/M2 Layers/M6 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Instances/Physical/*}
save_image -resolution 0.12 {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] \
  $::env(SLICE_IMAGE)
