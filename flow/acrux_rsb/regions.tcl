source $::env(FLOW_DIR)/geometry.tcl

# The units' places on the spine follow the data flow: the ingress at the west end by the lane pins, each slice port
# in a band along its slice's pin edge, the fetch merge at the east end by the fetch pins, and the register block in
# the central channel below the bus pins. The units named in ACRUX_REGION_UNITS have their registers held there by
# regions, and the ends of the spine bound the slice ports' bands.
set block [ord::get_db_block]
set die_width [um [[$block getDieArea] dx]]
set width [um [[slice_master] getWidth]]
lassign [spine_band] spine_low spine_high
set columns [slice_columns]
set west_end [expr {[lindex $columns 0] + $::env(ACRUX_END_UNIT_UM)}]
set east_end [expr {[lindex $columns 3] + $width - $::env(ACRUX_END_UNIT_UM)}]

set areas [dict create \
  u_ingress [list 0 $spine_low $west_end $spine_high] \
  u_fetch_merge [list $east_end $spine_low $die_width $spine_high] \
  u_regs [list [expr {[lindex $columns 1] + $width}] $spine_low [lindex $columns 2] $spine_high]]
dict set areas u_reset [dict get $areas u_regs]
for {set slice 0} {$slice < 8} {incr slice} {
  set x [lindex $columns [expr {$slice % 4}]]
  set low [expr {max($x, $west_end)}]
  set high [expr {min($x + $width, $east_end)}]
  if {$slice < 4} {
    dict set areas u_port$slice [list $low [expr {$spine_high - $::env(ACRUX_PORT_BAND_UM)}] $high $spine_high]
  } else {
    dict set areas u_port$slice [list $low $spine_low $high [expr {$spine_low + $::env(ACRUX_PORT_BAND_UM)}]]
  }
}

# one region for each unit, shared by the reset synchronizers and the register block
set regions {}
dict for {unit area} $areas {
  if {$unit ni $::env(ACRUX_REGION_UNITS)} continue
  set key [join $area ,]
  if {![dict exists $regions $key]} {
    set region [odb::dbRegion_create $block region_$unit]
    $region setRegionType INCLUSIVE
    lassign $area x0 y0 x1 y1
    odb::dbBox_create $region [dbu_at $x0] [dbu_at $y0] [dbu_at $x1] [dbu_at $y1]
    dict set regions $key $region
  }
  set group [odb::dbGroup_create [dict get $regions $key] group_$unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  utl::report [format "%s: %d registers in %.1f %.1f %.1f %.1f" $unit $members {*}$area]
}
