# chains 0 to 15 each run through half of a share of the top's core_clk flops near one slice, four chains of that
# slice and the other half; chain 16 holds the hclk flops, so that no chain changes clock. Top flops on both sides
# keep the slice's pins off the scan ports, since both sides of such a path would take half the period.
source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 31 "no port $name"
  }
  return [$bterm getNet]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net left with a driver and no reader goes, with a tie cell that drove it, or a buffer and whatever then
# dangles behind it. Synthesis drives each scan output low through a buffer, which timing-driven placement used
# to take out; the buffer's dangling net would keep the port's name.
proc remove_if_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set input "NULL"
  if {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  remove_if_dangling $input
}

proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_if_dangling $old
  }
  $iterm connect $net
}

# the scan output port takes the chain's last net, through a buffer of its own; buffer and net are named without
# brackets, which the parasitics of the nets around them would lose
proc drive_scan_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  remove_if_dangling $old
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${plain}_buffer"]
  set output [odb::dbNet_create $block "${plain}_net"]
  $bterm connect $output
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [spine_band] spine_low spine_high
  $buffer setLocation [$box xMin] [dbu_of [expr {$spine_high - 1}]]
  $buffer setPlacementStatus PLACED
}

proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
  }
  $output getNet
}

proc dbu_of {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# flops by clock; a synchronizer's second stage rides behind its first stage, so that no chain ends on a first
# stage and a first stage feeds nothing but its second
set followers {}
set seconds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && [regsub {first_stage} $name {second_stage} second]} {
    set follower [$block findInst $second]
    if {$follower ne "NULL"} {
      dict set followers $name $follower
      lappend seconds $second
    }
  }
}
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $seconds} continue
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    core_clk { lappend core_flops [list $inst {*}[centre $inst]] }
    hclk { lappend bus_flops [list $inst {*}[centre $inst]] }
    default { utl::error FLW 32 "[$inst getName] is clocked by no clock port" }
  }
}

proc with_followers {entries followers} {
  set order {}
  foreach entry $entries {
    set inst [lindex $entry 0]
    lappend order $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend order [dict get $followers [$inst getName]]
    }
  }
  return $order
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$count * $part / $parts}] [expr {$count * ($part + 1) / $parts - 1}]]
  }
  return $pieces
}

# core flops: four bands from west to east, one to a slice column; in each band the northern half goes to the
# north slice's two chains and the southern half to the south slice's
set bands [split_even [lsort -integer -index 1 $core_flops] 4]
for {set column 0} {$column < 4} {incr column} {
  set band [lsort -integer -decreasing -index 2 [lindex $bands $column]]
  set groups [split_even $band 4]
  foreach chain [list [expr {2 * $column}] [expr {2 * $column + 1}] [expr {2 * $column + 8}] [expr {2 * $column + 9}]] group $groups {
    set top_part($chain) [with_followers [lsort -integer -index 1 $group] $followers]
  }
}

# A wake flop is clocked at its slice's tap, well ahead of the top's registers, so it never stands at a chain's
# end, where its port would see that skew. Each goes in after the first flop that is no synchronizer's first stage.
proc wake_inside {flops followers} {
  set wakes {}
  set others {}
  foreach inst $flops {
    if {[string match *wake_q* [$inst getName]]} {
      lappend wakes $inst
    } else {
      lappend others $inst
    }
  }
  if {$wakes eq {}} {
    return $flops
  }
  set at 1
  while {$at < [llength $others] && [dict exists $followers [[lindex $others [expr {$at - 1}]] getName]]} {
    incr at
  }
  if {$at >= [llength $others]} {
    utl::error FLW 59 "no place inside a chain for [llength $wakes] wake flops"
  }
  linsert $others $at {*}$wakes
}

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set top_part($chain) [wake_inside $top_part($chain) $followers]
  set slice [$block findInst u_slice[expr {$chain / 2}]]
  set flops $top_part($chain)
  set half [expr {[llength $flops] / 2}]
  if {$half == 0} {
    utl::error FLW 34 "chain $chain has too few top flops to wrap its slice chains"
  }
  while {[dict exists $followers [[lindex $flops [expr {$half - 1}]] getName]]} {
    incr half
  }
  set net [port_net "scan_in\[$chain\]"]
  foreach inst [lrange $flops 0 [expr {$half - 1}]] {
    connect_input [$inst findITerm SI] $net
    set net [scan_output_net $inst]
  }
  for {set link 0} {$link < 4} {incr link} {
    set slice_chain [expr {4 * ($chain % 2) + $link}]
    connect_input [$slice findITerm "scan_in\[$slice_chain\]"] $net
    set net [[$slice findITerm "scan_out\[$slice_chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$slice getName]_scan_out_$slice_chain"]
      [$slice findITerm "scan_out\[$slice_chain\]"] connect $net
    }
  }
  foreach inst [lrange $flops $half end] {
    connect_input [$inst findITerm SI] $net
    set net [scan_output_net $inst]
  }
  drive_scan_output "scan_out\[$chain\]" $net
  lappend lengths [llength $flops]
}

set net [port_net "scan_in\[16\]"]
set order [with_followers [lsort -integer -index 1 $bus_flops] $followers]
foreach inst $order {
  connect_input [$inst findITerm SI] $net
  set net [scan_output_net $inst]
}
drive_scan_output "scan_out\[16\]" $net
lappend lengths [llength $order]
utl::info FLW 33 "17 chains stitched; top flops in each: $lengths"
global_connect
