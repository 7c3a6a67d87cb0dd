# the root clock gate stands in the first row beside the wake and clock pins, so that the enable from the
# top's wake flop and the clock tree both start at the pin field
set block [ord::get_db_block]
set gate [$block findInst u_root_gate.u_icg]
if {$gate eq "NULL"} { utl::error FLW 961 "no root clock gate u_root_gate.u_icg" }
set wake [[lindex [[$block findBTerm wake] getBPins] 0] getBBox]
set target [expr {([$wake xMin] + [$wake xMax]) / 2}]

# the free sites of the first row nearest the pin
set row [lindex [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]] 0]
set site_width [[$row getSite] getWidth]
set width [[$gate getMaster] getWidth]
set box [$row getBBox]
set taken {}
foreach inst [$block getInsts] {
  set other [$inst getBBox]
  if {[$inst isPlaced] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} { lappend taken [$other xMin] [$other xMax] }
}
set best ""
for {set step 0} {$step < 2000 && $best eq ""} {incr step} {
  foreach sign {1 -1} {
    set x [expr {[$box xMin] + (($target - [$box xMin]) / $site_width + $sign * $step) * $site_width}]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set free 1
    foreach {left right} $taken { if {$x < $right && $x + $width > $left} { set free 0; break } }
    if {$free} { set best $x; break }
  }
}
if {$best eq ""} { utl::error FLW 962 "no free site for the root clock gate near the wake pin" }
$gate setOrient [$row getOrient]
$gate setLocation $best [$box yMin]
$gate setPlacementStatus LOCKED
utl::info FLW 963 "root clock gate at ([expr {$best / double([$block getDbUnitsPerMicron])}], [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]) um"
