# scan chains by location: the flops are cut into vertical bands of equal count, one chain to a band, and
# each chain runs up and down narrow columns of its band; a synchronizer's first stage is always followed by
# its own second stage, so that no chain ends on a first stage and a first stage feeds nothing else
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column_width [expr {round(4.0 * $dbu)}]

set flops {}
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regsub {first_stage} $name {second_stage} second] && [$block findInst $second] ne "NULL"} {
    dict set followers $name [$block findInst $second]
  }
  lappend flops $inst
}
set seconds [lmap inst [dict values $followers] { $inst getName }]
set leaders {}
foreach inst $flops {
  if {[$inst getName] in $seconds} continue
  set box [$inst getBBox]
  lappend leaders [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $leaders] < $chains} { utl::error FLW 951 "[llength $leaders] scan flops for $chains chains" }
set leaders [lsort -integer -index 1 $leaders]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 952 "no port $name" }
  return [$bterm getNet]
}

# names of added buffers and nets carry no brackets: a bracket outside a bus name is escaped in one view and
# read as a bus bit in another, and the extracted parasitics then miss every net on the buffer
proc plain_name {name} { string map {[ _ ] {}} $name }

# the net that the scan input's port buffer drives; an input without a buffer of its own (the RTL reads it
# nowhere, so port buffering passed it over) gets one, or its first flop would meet the port bare
proc scan_input_net {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {![llength [$output getBTerms]]} { return $output }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[plain_name $name]_buffer"]
  set output [odb::dbNet_create $block "[plain_name $name]_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# the scan output's port buffer takes the chain's last flop in place of what the RTL drives there; a port
# without a buffer of its own gets one
proc drive_scan_output {block name net} {
  set port [port_net $block $name]
  foreach iterm [$port getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      remove_if_dangling $old
      return
    }
  }
  set bterm [$block findBTerm $name]
  $bterm disconnect
  remove_if_dangling $port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[plain_name $name]_buffer"]
  set output [odb::dbNet_create $block "[plain_name $name]_net"]
  $bterm connect $output
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

# a net left with a driver and no reader goes, with a tie cell that drove it
proc remove_if_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} return
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} return
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

set per_chain [expr {double([llength $flops]) / $chains}]
set taken 0
set assigned 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  # the band: leaders from the west until this chain's share of all flops is reached
  set target [expr {$chain == $chains - 1 ? [llength $flops] : round($per_chain * ($chain + 1))}]
  set band {}
  while {$assigned < $target && $taken < [llength $leaders]} {
    set leader [lindex $leaders $taken]
    lappend band $leader
    incr assigned [expr {[dict exists $followers [[lindex $leader 0] getName]] ? 2 : 1}]
    incr taken
  }
  if {![llength $band]} { utl::error FLW 957 "chain $chain has no flops" }

  # columns, up in even ones and down in odd ones
  set west [lindex $band 0 1]
  set keyed {}
  foreach leader $band {
    lassign $leader inst x y
    set column [expr {($x - $west) / $column_width}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set inst [lindex $entry 0]
    lappend order $inst
    if {[dict exists $followers [$inst getName]]} { lappend order [dict get $followers [$inst getName]] }
  }

  # stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} { utl::error FLW 955 "[$inst getName] drives no net from QN" }
  }
  drive_scan_output $block "scan_out\[$chain\]" $previous
  lappend lengths [llength $order]
}
global_connect
utl::info FLW 956 "scan chains stitched, lengths $lengths"
