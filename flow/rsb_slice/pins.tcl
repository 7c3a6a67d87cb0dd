# signal pins on the spine edge (south), grouped by interface, west to east in the order of the data flow;
# the clock and wake pins sit in the middle, beside the root clock gate
set pin_groups {
  {nack_valid nack_ready nack_data[*]}
  {wupd_valid wupd_ready wupd_data[*]}
  {rst_n wake core_clk init_done}
  {cfg_valid cfg_addr[*] cfg_data[*]}
  {evt_duplicate evt_outside evt_discard}
  {fetch_valid fetch_ready fetch_data[*]}
  {scan_en test_mode scan_in[*] scan_out[*]}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# vertical pins on M5 tracks
set layer [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridX] track_origin track_next
set track_pitch [expr {$track_next - $track_origin}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_depth [expr {8 * $pin_width}]

# one slot for each pin and an empty slot between groups, spread over the core's width
set slots {}
foreach group $pin_groups {
  foreach pattern $group {
    set found [get_ports $pattern]
    if {![llength $found]} { utl::error FLW 911 "no port matches $pattern" }
    foreach name [lsort -dictionary [lmap port $found { get_name $port }]] { lappend slots $name }
  }
  lappend slots ""
}
set slots [lrange $slots 0 end-1]
set slot_width [expr {([$core xMax] - [$core xMin]) / double([llength $slots])}]

set index 0
foreach name $slots {
  if {$name ne ""} {
    set x [expr {[$core xMin] + ($index + 0.5) * $slot_width}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] 0] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  }
  incr index
}

# every signal port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 912 "port [$bterm getName] belongs to no pin group"
  }
}
