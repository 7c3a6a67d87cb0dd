source $::env(FLOW_DIR)/geometry.tcl

# pin edge of the slice, from the mean height of its signal pins
set master [slice_master]
set pin_sum 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  set pin_sum [expr {$pin_sum + [[$mterm getBBox] yCenter]}]
  incr pin_count
}
set pins_below [expr {$pin_sum / $pin_count < [$master getHeight] / 2.0}]

# north row faces south, south row faces north
set names [slice_instances]
if {[llength $names] != 8} {
  utl::error FLW 3 "expected eight rsb_slice instances, found [llength $names]"
}
set height [um [$master getHeight]]
lassign [spine_band] spine_low spine_high
set columns [slice_columns]
foreach name $names {
  regexp {u_slice(\d+)$} $name -> index
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    set y $spine_high
    set orientation [expr {$pins_below ? "R0" : "MX"}]
  } else {
    set y [expr {$spine_low - $height}]
    set orientation [expr {$pins_below ? "MX" : "R0"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::report [format "%s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
