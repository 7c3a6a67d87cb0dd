# taps and end caps every 25 um, alternating between rows; the macros' halos cut the rows first
set tap_master $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows beside the macros that the tap pattern left without a tap get one at their west end
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} { lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin] }
}
set master [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach {y x} $taps {
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
  }
  if {$covered} continue
  set tap [odb::dbInst_create $block $master "TAP_row_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
utl::info FLW 941 "$added rows got a tap of their own"
