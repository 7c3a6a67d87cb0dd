# loop macros in one row along the north edge of the core, far from the spine: facing pairs, pins into a
# channel; the state pair in the middle, where the window check meets every bank
set loop_pairs {
  {u_bitmap.u_bank0 u_bitmap.u_bank1}
  {u_bitmap.u_bank2 u_bitmap.u_bank3}
  {u_state.u_ram0 u_state.u_ram1}
  {u_bitmap.u_bank4 u_bitmap.u_bank5}
  {u_bitmap.u_bank6 u_bitmap.u_bank7}
}
set entry_pair {u_queues.u_entry0 u_queues.u_entry1}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros by master, keyed by their wrapper's path
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  regsub {\.u_macro$} [$inst getName] {} path
  dict set macros $path $inst
}
foreach path [concat {*}$loop_pairs $entry_pair] {
  if {![dict exists $macros $path]} { utl::error FLW 931 "no register file at $path" }
}
if {[dict size $macros] != 12} { utl::error FLW 932 "[dict size $macros] register files, 12 planned" }

# sizes from the LEF, each macro taking whole sites; rows of macro pins meet the M4 tracks when the origin
# is on the track pitch
set master [[dict get $macros [lindex $entry_pair 0]] getMaster]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_width [expr {int(ceil([$master getWidth] / double($site_width))) * $site_width}]
set macro_height [$master getHeight]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu / $site_width) * $site_width}]
set back_gap [expr {round($::env(MACRO_BACK_GAP_UM) * $dbu / $site_width) * $site_width}]
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4 getGridY] track_first track_next
set track_pitch [expr {$track_next - $track_first}]
proc snap_down {value pitch} { expr {$value - $value % $pitch} }
set m5 [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5 getGridX] m5_origin m5_next
set m5_pitch [expr {$m5_next - $m5_origin}]

# the channel between a pair's pin edges stays for pin access and hold buffers: a soft blockage keeps the
# global placer's logic out of it, while repair may still put buffers there. Each pin edge stands on an M5
# track, so that the router's via into a pin lands on the edge and its M4 patch points into the channel; a
# track just inside the pin puts the patch against the macro's M4 supply stripes (spacing faults by the
# hundred)
proc place_pair {macros pair x y} {
  upvar macro_width macro_width macro_height macro_height channel channel dbu dbu m5_origin m5_origin m5_pitch m5_pitch
  lassign $pair west east
  set west_inst [dict get $macros $west]
  set east_inst [dict get $macros $east]
  set real_width [[$west_inst getMaster] getWidth]
  set west_edge [expr {$x + $real_width}]
  set west_edge [expr {$west_edge + ($m5_pitch - ($west_edge - $m5_origin) % $m5_pitch) % $m5_pitch}]
  set east_edge [expr {$x + $macro_width + $channel}]
  set east_edge [expr {$east_edge - ($east_edge - $m5_origin) % $m5_pitch}]
  place_macro -macro_name [$west_inst getName] -orientation MY \
    -location [list [expr {($west_edge - $real_width) / double($dbu)}] [expr {$y / double($dbu)}]]
  place_macro -macro_name [$east_inst getName] -orientation R0 \
    -location [list [expr {$east_edge / double($dbu)}] [expr {$y / double($dbu)}]]
  create_blockage -soft -region [lmap value [list $west_edge $y $east_edge [expr {$y + $macro_height}]] { expr {$value / double($dbu)} }]
}

# loop row flush with the north edge of the core; pairs stand a small gap apart, since the macros'
# obstructions are wide metal that may not touch
set row_y [snap_down [expr {[$core yMax] - $macro_height}] $track_pitch]
set x [$core xMin]
foreach pair $loop_pairs {
  place_pair $macros $pair $x $row_y
  incr x [expr {2 * $macro_width + $channel + $back_gap}]
}

# entry pair flush with the east edge, midway up the logic band, beside the scheduler and the fetch pins
set band_top [expr {$row_y - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set entry_y [snap_down [expr {([$core yMin] + $band_top - $macro_height) / 2}] $track_pitch]
set entry_x [expr {[$core xMin] + [snap_down [expr {[$core xMax] - [$core xMin] - 2 * $macro_width - $channel}] $site_width]}]
place_pair $macros $entry_pair $entry_x $entry_y

foreach inst [dict values $macros] { $inst setPlacementStatus LOCKED }
