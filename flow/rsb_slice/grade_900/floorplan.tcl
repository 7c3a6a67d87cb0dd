# The grade keeps the 800 MHz part's outline, so that its slice drops into the same place at the top. The part's
# floorplan sets the width by the macro row and the height by the starting utilization of its own netlist, which
# the grade's synthesis moves by a row, so the height is set here.
source $::env(SLICE_FLOW_DIR)/floorplan.tcl

lassign $::env(ACRUX_SLICE_DIE_UM) part_width part_height
if {abs($die_width - $part_width) > 0.001} {
  utl::error FLW 903 [format "the macro row gives a width of %.3f um, the part's outline %.3f um" $die_width $part_width]
}
set core_height [expr {$part_height - 2 * $margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 0.001} {
  utl::error FLW 904 [format "the part's core height %.3f um is not a whole number of rows" $core_height]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $part_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 905 [format "grade outline %.2f x %.2f um, utilization %.1f%%" $die_width $part_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
