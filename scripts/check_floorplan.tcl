# holds the placed slice and the flow's settings to the floorplan and scan targets of the plan:
# utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers
source $::env(SLICE_FLOW_DIR)/lefs.tcl
read_def $::env(SLICE_PLACED)/rsb_slice.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the core: rows and macros together, since a DEF keeps no core box and rows stop at the macros' halos
set boxes [lmap row [$block getRows] { $row getBBox }]
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] } }
set core_xmin [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set core_ymin [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set core_xmax [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set core_ymax [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

# the flow's settings, as config.mk writes them
set settings {}
set config [open $::env(SLICE_FLOW_DIR)/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
foreach name {CORE_UTILIZATION_TARGET MACRO_CHANNEL_UM MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $name]} { fault "config.mk sets no $name" }
}

# targets of the plan
set utilization_target 0.54
set utilization_tolerance 0.02
set placed_utilization_limit 0.70
set channel_range {9.0 10.0}
set top_layer M6
set chains 8
set pin_groups {
  {nack_valid nack_ready nack_data*}
  {wupd_valid wupd_ready wupd_data*}
  {rst_n wake core_clk init_done}
  {cfg_valid cfg_addr* cfg_data*}
  {evt_duplicate evt_outside evt_discard}
  {fetch_valid fetch_ready fetch_data*}
  {scan_en test_mode scan_in* scan_out*}
}
set loop_pairs {
  {u_bitmap.u_bank0 u_bitmap.u_bank1} {u_bitmap.u_bank2 u_bitmap.u_bank3} {u_state.u_ram0 u_state.u_ram1}
  {u_bitmap.u_bank4 u_bitmap.u_bank5} {u_bitmap.u_bank6 u_bitmap.u_bank7}
}
set entry_pair {u_queues.u_entry0 u_queues.u_entry1}

# settings against the targets
if {[dict get $settings CORE_UTILIZATION_TARGET] != $utilization_target} { fault "CORE_UTILIZATION_TARGET is not $utilization_target" }
set channel_setting [dict get $settings MACRO_CHANNEL_UM]
if {$channel_setting < [lindex $channel_range 0] || $channel_setting > [lindex $channel_range 1]} { fault "MACRO_CHANNEL_UM $channel_setting lies outside $channel_range" }
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} { fault "MAX_ROUTING_LAYER is not $top_layer" }
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2"} { fault "MIN_ROUTING_LAYER is not M2" }
if {[dict get $settings SCAN_CHAINS] != $chains} { fault "SCAN_CHAINS is not $chains" }

# utilization: at the start from the synthesized netlist, and as placed
set core_area [expr {double($core_xmax - $core_xmin) * ($core_ymax - $core_ymin)}]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return 0 }
  expr {double([$master getWidth]) * [$master getHeight]}
}
set netlist [open $::env(SLICE_NETLIST)]
set synthesized 0.0
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeregfile_128x64)\s} $line -> cell]} {
    set synthesized [expr {$synthesized + [master_area $cell]}]
  }
}
close $netlist
set placed 0.0
foreach inst [$block getInsts] { set placed [expr {$placed + [master_area [[$inst getMaster] getName]]}] }
set start [expr {$synthesized / $core_area}]
set now [expr {$placed / $core_area}]
if {abs($start - $utilization_target) > $utilization_tolerance} {
  fault [format "starting utilization %.1f%%, planned %.0f%%" [expr {100 * $start}] [expr {100 * $utilization_target}]]
}
if {$now > $placed_utilization_limit} { fault [format "placed utilization %.1f%% over %.0f%%" [expr {100 * $now}] [expr {100 * $placed_utilization_limit}]] }

# macros by wrapper path
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [regsub {\.u_macro$} [$inst getName] {}] $inst }
}
foreach path [concat {*}$loop_pairs $entry_pair] {
  if {![dict exists $macros $path]} { fault "no macro at $path" }
}
if {[dict size $macros] != 12} {
  foreach text $faults { puts "FAULT: $text" }
  exit 1
}

# macro orientation: west of each pair MY and east R0, so that both pin edges face the channel
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set row_y {}
foreach pair [concat $loop_pairs [list $entry_pair]] {
  lassign $pair west east
  set west_inst [dict get $macros $west]
  set east_inst [dict get $macros $east]
  if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
    fault "$west and $east face away from their channel ([$west_inst getOrient], [$east_inst getOrient])"
  }
  set channel [expr {([[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]) / double($dbu)}]
  if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} { fault "channel of $west and $east is $channel um" }
  if {[[$west_inst getBBox] yMin] != [[$east_inst getBBox] yMin]} { fault "$west and $east are not level" }
}

# the loop macros in one row along the north edge, the entry pair below them
foreach pair $loop_pairs {
  foreach path $pair {
    set box [[dict get $macros $path] getBBox]
    lappend row_y [$box yMin]
    if {$core_ymax - [$box yMax] > $halo_y} { fault "$path stands [um [expr {$core_ymax - [$box yMax]}]] um below the north edge" }
  }
}
if {[llength [lsort -unique $row_y]] != 1} { fault "the loop macros are not in one row" }
foreach path $entry_pair {
  if {[[[dict get $macros $path] getBBox] yMax] > [lindex $row_y 0]} { fault "$path is not below the loop row" }
}

# every channel kept for pin access and hold buffers by a soft placement blockage
foreach pair [concat $loop_pairs [list $entry_pair]] {
  lassign $pair west east
  set west_edge [[[dict get $macros $west] getBBox] xMax]
  set east_edge [[[dict get $macros $east] getBBox] xMin]
  set kept 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $west_edge && [$box xMax] >= $east_edge} { set kept 1 }
  }
  if {!$kept} { fault "the channel of $west and $east has no soft blockage" }
}

# the root clock gate beside the wake pin, in the first row
set root_gate [$block findInst u_root_gate.u_icg]
set wake_pin [[lindex [[$block findBTerm wake] getBPins] 0] getBBox]
if {$root_gate eq "NULL"} {
  fault "no root clock gate u_root_gate.u_icg"
} else {
  set gate_box [$root_gate getBBox]
  if {abs([$gate_box xMin] - [$wake_pin xMin]) > 5 * $dbu || [$gate_box yMin] != $core_ymin} {
    fault "the root clock gate stands at ([um [$gate_box xMin]], [um [$gate_box yMin]]), not beside the wake pin"
  }
}

# keep-outs: no cell but taps inside a macro's halo
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  dict for {path macro} $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      fault "[$inst getName] lies in the keep-out of $path"
    }
  }
}

# pins: every signal pin on the south edge and on a routing layer, the groups in order from west to east
set west_edge -1
foreach group $pin_groups {
  set xs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $group { if {[string match $pattern $name]} { set member 1 } }
    if {!$member} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] != [$die yMin]} { fault "pin $name is not on the south edge" }
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} { fault "pin $name lies above $top_layer" }
        lappend xs [$box xMin]
      }
    }
  }
  if {![llength $xs]} { fault "no pin of the group $group"; continue }
  set xs [lsort -integer $xs]
  if {[lindex $xs 0] <= $west_edge} { fault "the group $group overlaps its western neighbour" }
  set west_edge [lindex $xs end]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} { fault "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  } elseif {![llength [$bterm getBPins]]} {
    fault "port [$bterm getName] has no pin"
  }
}

# scan chains, traced from each scan input through buffers to the scan output
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  return $loads
}
proc next_hop {net} {
  # the scan inputs of flops and the scan outputs that this net reaches, through buffers
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found $bterm } }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] } }
      }
    }
  }
  return $found
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} { fault "no port scan_in\[$chain\]"; continue }
  set net [$input getNet]
  set length 0
  set last ""
  while 1 {
    set hops [next_hop $net]
    if {[llength $hops] != 1} { fault "chain $chain splits or ends after $length flops"; break }
    set hop [lindex $hops 0]
    if {[string match *dbBTerm* $hop]} {
      if {[$hop getName] ne "scan_out\[$chain\]"} { fault "chain $chain ends at [$hop getName]" }
      break
    }
    set inst [$hop getInst]
    if {[dict exists $on_chain [$inst getName]]} { fault "chain $chain loops at [$inst getName]"; break }
    dict set on_chain [$inst getName] $chain
    incr length
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {[string match *first_stage* $last]} { fault "chain $chain ends on the synchronizer stage $last" }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # spare flops stay off the chains: their clocks are tied until a metal fix uses them
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  if {[regexp {^(DFF|DHL|DLL)} $master]} { fault "[$inst getName] is a $master, not a scan flop" }
  if {![string match SDFH* $master]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} { fault "scan flop [$inst getName] is on no chain" }
}
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fault "chain lengths $lengths differ by more than two"
}

# spare modules, each tied through its own tie cells
source [file dirname [info script]]/spares_check.tcl
foreach text [spare_faults $block {} spares] { fault $text }

puts [format "outline %s x %s um, core %s x %s um" [um [$die dx]] [um [$die dy]] [um [expr {$core_xmax - $core_xmin}]] [um [expr {$core_ymax - $core_ymin}]]]
puts [format "utilization %.1f%% at the start, %.1f%% placed" [expr {100 * $start}] [expr {100 * $now}]]
puts "scan: $flops flops on chains of $lengths"
puts "spares: [dict get $spares modules] modules, [dict get $spares cells] cells"
foreach text $faults { puts "FAULT: $text" }
puts "floorplan check: [llength $faults] faults"
if {[llength $faults]} { exit 1 }
