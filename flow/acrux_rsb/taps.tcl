source $::env(FLOW_DIR)/geometry.tcl

# rows only in the spine, which holds all of the top's logic; the channels and margins beside the slices carry
# wires and supply straps
lassign [spine_band] spine_low spine_high
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $spine_low - 1e-6 || [um [$box yMax]] > $spine_high + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# rows keep a few tracks' distance from the slices, for the vias onto their pins
tapcell -distance $::env(ACRUX_TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(ACRUX_SLICE_HALO_UM) -halo_width_y $::env(ACRUX_SLICE_HALO_UM)
