# the router's own settings, kept in the database for every later step
source $::env(ACRUX_ROUTER_SETTINGS)

source $::env(FLOW_DIR)/geometry.tcl

# spine height from its wiring, or from the top's cell area where that needs more
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set columns [slice_columns]
set width [snap_up [expr {[lindex $columns end] + [um [[slice_master] getWidth]] + $::env(ACRUX_SIDE_UM)}] $::env(ACRUX_COLUMN_GRID_UM)]
set spine [expr {max($::env(ACRUX_SPINE_MIN_UM), $cell_area / $::env(ACRUX_SPINE_UTILIZATION) / $width)}]
set spine [snap_up $spine [expr {2 * [row_height]}]]
set height [expr {2 * [spine_bottom] + $spine}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
utl::report [format "outline %.3f x %.3f um, spine %.3f um, top cells %.1f um2, slice columns at %s" $width $height $spine $cell_area $columns]
