# outline: the width holds the row of loop macros in facing pairs, the height brings cells and macros to the
# starting utilization
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set site NULL
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} { set site $found }
}
if {$site eq "NULL"} { utl::error FLW 900 "no site $::env(PLACE_SITE)" }
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# areas from the netlist and the macro LEF
set cell_area 0.0
set macro_area 0.0
set loop_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {ceil([$master getWidth] / double($dbu) / $site_width) * $site_width}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    if {[regexp {^u_(state|bitmap)\.} [$inst getName]]} { incr loop_macros }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$loop_macros == 0 || $loop_macros % 2} {
  utl::error FLW 901 "the loop macros ($loop_macros) do not form facing pairs"
}

# macro row: facing pairs around channels, backs a small gap apart
set channel [expr {round($::env(MACRO_CHANNEL_UM) / $site_width) * $site_width}]
set back_gap [expr {round($::env(MACRO_BACK_GAP_UM) / $site_width) * $site_width}]
set pair_width [expr {2 * $macro_width + $channel}]
set pairs [expr {$loop_macros / 2}]
set core_width [expr {$pairs * $pair_width + ($pairs - 1) * $back_gap}]

# height at the starting utilization, in whole rows, and never less than the loop row above the entry pair
set utilization $::env(CORE_UTILIZATION_TARGET)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set least_height [expr {2 * $macro_height + 4 * $::env(MACRO_ROWS_HALO_Y)}]
set core_height [expr {ceil(max($core_area / $core_width, $least_height) / $row_height) * $row_height}]

# a margin of four rows keeps the pins clear of the rails and straps
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 902 [format "outline %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
