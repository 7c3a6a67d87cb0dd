source $::env(FLOW_DIR)/geometry.tcl

# VDD and VSS bumps alternate on a square grid centred on the die, with every pad inside it; each bump feeds the
# M9 straps of its net that run under its pad, at three points along each
set die [[ord::get_db_block] getDieArea]
set pitch $::env(ACRUX_BUMP_PITCH_UM)
set pad $::env(ACRUX_BUMP_PAD_UM)
set columns [expr {int(floor(([um [$die dx]] - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(([um [$die dy]] - $pad) / $pitch)) + 1}]
set x0 [expr {([um [$die dx]] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {([um [$die dy]] - ($rows - 1) * $pitch) / 2}]

foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}

set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set found 0
    foreach strap [lsort -real -unique $straps($net)] {
      if {abs($strap - $x) > $pad / 2} continue
      foreach offset [list [expr {-$pad / 4}] 0 [expr {$pad / 4}]] {
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
      incr found
    }
    if {!$found} {
      utl::error FLW 6 [format "no M9 strap of %s under the bump at %.3f %.3f" $net $x $y]
    }
  }
}

set file [open $::env(ACRUX_BUMPS_TOML) w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
close $file
utl::report [format "%d x %d bumps on a %.1f um pitch, %d VDD and %d VSS source points" $columns $rows $pitch [llength $points(VDD)] [llength $points(VSS)]]
