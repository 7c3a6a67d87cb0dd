# Spare cells for metal-only fixes, placed after global placement in modules on a regular grid over the rows, and
# on a denser grid over the units where fixes are likeliest. Each module has its own tie cells: every input of its
# gates and flops is tied through them, outputs stay open, and the flops' clocks are tied low, so no spare joins a
# scan chain or a clock tree. The gates, tie cells and tie nets are dont_touch from here on; the flops only once
# the clock tree is built (spare_flops_dont_touch), since the tree builder stops on a dont_touch flop.
proc spare_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 990 "$name is not set" }
  return $::env($name)
}

# the module: master and count, and the pins tied high; every other input is tied low
proc spare_module {} {
  set cells {}
  foreach entry [spare_setting SPARE_CELLS] {
    lassign [split $entry :] master count
    if {[[ord::get_db] findMaster $master] eq "NULL"} { utl::error FLW 991 "no spare master $master" }
    lappend cells $master $count
  }
  return $cells
}

proc spare_tied_high {master pin} {
  expr {"$master/$pin" in $::env(SPARE_TIE_HIGH)}
}

# grid points on the rows, at least half a module from a row's ends and off the macros' halos
proc spare_on_rows {block x y reach} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x - $reach >= [$box xMin] && $x + $reach <= [$box xMax]} { return 1 }
  }
  return 0
}

proc spare_percentile {values fraction} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

proc spare_points {block} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round([spare_setting SPARE_PITCH_UM] * $dbu)}]
  set reach [expr {round(3.0 * $dbu)}]
  set core [$block getCoreArea]

  # regular grid over the rows
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {[spare_on_rows $block $x $y $reach]} { lappend points [list $x $y base] }
    }
  }

  # denser over each named unit, where its cells lie after global placement (tenth to ninetieth percentile),
  # widened by the unit's margin, leaving out points near one already taken; an entry is UNIT or
  # UNIT:PITCH_UM:MARGIN_UM
  foreach entry [spare_setting SPARE_DENSE_UNITS] {
    lassign [split $entry :] unit unit_pitch margin
    set dense [expr {$unit_pitch eq "" ? round([spare_setting SPARE_DENSE_PITCH_UM] * $dbu) : round($unit_pitch * $dbu)}]
    set margin [expr {$margin eq "" ? 0 : round($margin * $dbu)}]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![string match "$unit.*" [$inst getName]]} continue
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 10} { utl::error FLW 992 "unit $unit has [llength $xs] placed cells" }
    set x0 [expr {[spare_percentile $xs 0.1] - $margin}]
    set x1 [expr {[spare_percentile $xs 0.9] + $margin}]
    set y0 [expr {[spare_percentile $ys 0.1] - $margin}]
    set y1 [expr {[spare_percentile $ys 0.9] + $margin}]
    set added 0
    for {set y [expr {$y0 + $dense / 2}]} {$y <= $y1 || $added == 0} {incr y $dense} {
      for {set x [expr {$x0 + $dense / 2}]} {$x <= $x1 || $x == $x0 + $dense / 2} {incr x $dense} {
        set near 0
        foreach point $points {
          if {abs([lindex $point 0] - $x) < $dense / 2 && abs([lindex $point 1] - $y) < $dense / 2} { set near 1; break }
        }
        if {$near || ![spare_on_rows $block $x $y $reach]} continue
        lappend points [list $x $y $unit]
        incr added
      }
      if {$y > $y1} break
    }
    utl::report [format "spare modules over %s: %d, over %.1f %.1f to %.1f %.1f um" $unit $added \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  return $points
}

proc insert_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells [spare_module]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set prefix [spare_setting SPARE_PREFIX]
  set count 0
  set index 0
  foreach point [spare_points $block] {
    lassign $point x y where
    set module "$prefix$index"
    incr index
    # a net never takes its cell's name, which a netlist reader would take as declared twice
    set low [odb::dbNet_create $block "${module}_low"]
    set high [odb::dbNet_create $block "${module}_high"]

    # tie cells, then the gates and flops, three to a row around the grid point
    set members [list TIELOx1_ASAP7_75t_R tie_low 1 TIEHIx1_ASAP7_75t_R tie_high 1]
    foreach {master number} $cells {
      set key [string tolower [regsub {x[0-9p]+_ASAP7.*$} $master {}]]
      lappend members $master $key $number
    }
    set placed 0
    set cursor_x $x
    foreach {master key number} $members {
      for {set copy 0} {$copy < $number} {incr copy} {
        set name [expr {$key in {tie_low tie_high} ? "${module}_$key" : "${module}_${key}_$copy"}]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$key eq "tie_low"} {
          [$inst findITerm L] connect $low
        } elseif {$key eq "tie_high"} {
          [$inst findITerm H] connect $high
        } else {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect [expr {[spare_tied_high $master [$mterm getName]] ? $high : $low}]
          }
        }
        set row [expr {$placed % 3 - 1}]
        if {$placed % 3 == 0 && $placed > 0} { set cursor_x [expr {$cursor_x + 4 * $row_height}] }
        $inst setLocation $cursor_x [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        if {![string match DFF* $master]} { $inst setDoNotTouch 1 }
        incr placed
        incr count
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }
  global_connect
  utl::info FLW 993 "spare cells: $index modules, $count cells"
}

# after the clock tree: the spare flops too are left alone by repair
proc spare_flops_dont_touch {} {
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr flops
    }
  }
  utl::info FLW 994 "spare flops held: $flops"
}
