proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu_at {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc slice_master {} {
  set master [[ord::get_db] findMaster rsb_slice]
  if {$master eq "NULL"} {
    utl::error FLW 1 "no LEF of rsb_slice is loaded"
  }
  return $master
}

proc slice_instances {} {
  lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rsb_slice"} continue
    $inst getName
  }]
}

# x of the four slice columns; a column starts on a common multiple of the site width and the M5 track pitch,
# so that every slice keeps its pins on the top's tracks in either orientation
proc slice_columns {} {
  set width [um [[slice_master] getWidth]]
  set x [snap_up $::env(ACRUX_SIDE_UM) $::env(ACRUX_COLUMN_GRID_UM)]
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    lappend columns $x
    set x [snap_up [expr {$x + $width + $::env(ACRUX_CHANNEL_UM)}] $::env(ACRUX_COLUMN_GRID_UM)]
  }
  return $columns
}

proc row_height {} {
  set rows [[ord::get_db_block] getRows]
  if {[llength $rows]} {
    return [um [[[lindex $rows 0] getSite] getHeight]]
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return [um [$site getHeight]]
    }
  }
  utl::error FLW 2 "no site $::env(PLACE_SITE)"
}

# the spine's lower edge lies on a row boundary above the south row, and the die is symmetric about the spine
proc spine_bottom {} {
  snap_up [expr {$::env(ACRUX_EDGE_UM) + [um [[slice_master] getHeight]]}] [row_height]
}

proc spine_band {} {
  set die_height [um [[[ord::get_db_block] getDieArea] dy]]
  list [spine_bottom] [expr {$die_height - [spine_bottom]}]
}
