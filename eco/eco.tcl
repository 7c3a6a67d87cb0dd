source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

proc is_fill {inst} {
  string match {*CORE_SPACER*} [[$inst getMaster] getType]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the database's name of a netlist name: brackets are escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name in the database"
  }
  return $inst
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# fan-in cone of a register's data pin in the database, down to registers, macros and ports
proc release_cone {register} {
  set cone {}
  set seen {}
  set stack [list [[$register findITerm D] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match {ICG*} [$master getName]]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  dict keys $cone
}

# a leaf of the new cones on the database: a register's, macro's or gate's output net, or behind a port's held
# buffer; of the nets that buffers copy it to, the one whose driver is nearest the register that the cell feeds
proc leaf_net {leaf anchor} {
  set block [ord::get_db_block]
  switch [lindex $leaf 0] {
    register - macro {
      set net [[[find_inst [lindex $leaf 1]] findITerm [lindex $leaf 2]] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $leaf 1]] getNet]
      if {[$net isDoNotTouch]} {
        set net [lindex [output_nets [[lindex [$net getITerms] 0] getInst]] 0]
      }
    }
    net {
      set net [$block findNet [db_name [lindex $leaf 1]]]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    utl::error ECO 2 "leaf $leaf has no net in the database"
  }
  set candidates [list $net]
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![$inst isDoNotTouch]} {
        foreach next [output_nets $inst] {
          if {[$next getSigType] ne "CLOCK"} {
            lappend candidates $next
            lappend stack $next
          }
        }
      }
    }
  }
  lassign [[$anchor getBBox] xMin] anchor_x
  lassign [[$anchor getBBox] yMin] anchor_y
  set best $net
  set best_distance Inf
  foreach candidate $candidates {
    set driver [lindex [lmap iterm [$candidate getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $anchor_x) + abs([$box yMin] - $anchor_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# commands of the generated edit
set ::eco_cells {}
set ::eco_nets {}
set ::touched {}
set ::eco_anchors {}
proc eco_cell {name master register} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error ECO 3 "cannot make $name of $master"
  }
  dict set ::eco_cells $name $inst
  dict set ::eco_anchors $name [find_inst $register]
}

proc eco_net_of {name} {
  if {![dict exists $::eco_nets $name]} {
    dict set ::eco_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  dict get $::eco_nets $name
}

proc eco_pin {net inst pin} {
  [[dict get $::eco_cells $inst] findITerm $pin] connect [eco_net_of $net]
}

proc eco_leaf {leaf inst pin} {
  set net [leaf_net $leaf [dict get $::eco_anchors $inst]]
  [[dict get $::eco_cells $inst] findITerm $pin] connect $net
  dict set ::touched [$net getName] 1
}

set ::eco_registers {}
proc eco_data {register kind source} {
  set inst [find_inst $register]
  lappend ::eco_registers $inst
  set pin [$inst findITerm D]
  dict set ::touched [[$pin getNet] getName] 1
  $pin disconnect
  if {$kind eq "leaf"} {
    $pin connect [leaf_net $source $inst]
  } else {
    $pin connect [eco_net_of $source]
  }
}

# release cones of the registers that the change names
set registers {}
foreach line [split [read [set channel [open $::env(ECO_EDIT)]]] \n] {
  if {[lindex $line 0] eq "eco_data"} {
    lappend registers [find_inst [lindex $line 1]]
  }
}
close $channel
set candidates {}
foreach register $registers {
  foreach inst [release_cone $register] {
    dict set candidates [$inst getName] 1
  }
}
utl::info ECO 10 "[llength $registers] registers, [dict size $candidates] cells in their release cones"

# fillers out, each kept to be put back where no new cell stands
set fillers {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
utl::info ECO 11 "[llength $fillers] fill cells taken out"

# global routing of the release layout, so that only nets that change are routed again
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

# the functional edit
source $::env(ECO_EDIT)
utl::info ECO 12 "[dict size $::eco_cells] cells and [dict size $::eco_nets] nets added, [llength $::eco_registers] data pins moved"

# dead cells of the release cones
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set loads 0
    foreach net [output_nets $inst] {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      set nets [output_nets $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set ::touched [[$iterm getNet] getName] 1
        }
      }
      lappend removed [list $name [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set changed 1
    }
  }
}
utl::info ECO 13 "[llength $removed] dead cells removed"
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_OUT)/acrux_rsb.v

# new cells beside the register that they feed, then legal with every other cell locked
dict for {name inst} $::eco_cells {
  set box [[dict get $::eco_anchors $name] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $::eco_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# timing and electrical repair of the new logic and of the nets that it joins; every other cell and net is held
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $::eco_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $::eco_nets [$net getName]] && ![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 60
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] == 0 && ![dict exists $::eco_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set added [$inst getName] 1
  }
}
utl::info ECO 14 "[dict size $added] cells added by repair"

# every net of a new or moved pin is routed again
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info ECO 15 "$rerouted nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error ECO 5 "nets are left unrouted"
}

# fillers back where no new cell stands, the gaps filled anew
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_fill $inst] && ([dict exists $::eco_cells [$inst getName]] || [dict exists $added [$inst getName]])} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if {[dict exists $occupied [$box yMin]]} {
    foreach span [dict get $occupied [$box yMin]] {
      if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
        lappend dropped [list $name $master]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
utl::info ECO 16 "[expr {[llength $fillers] - [llength $dropped]}] fill cells put back, [llength $dropped] where new cells stand"
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement -verbose

# supplies of the new cells, and the results
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
set channel [open $::env(ECO_OUT)/removed.toml w]
puts $channel "# generated by eco/eco.tcl (make eco-layout): the gates of the release's routed top that the ECO removed"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach entry $removed {
  puts $channel "  \"[lindex $entry 0]\","
}
puts $channel "\]"
puts $channel "reason = \"the [llength $removed] gates of the changed registers' release cones that drive nothing once the new\
cones drive the data pins\""
close $channel
set channel [open $::env(ECO_OUT)/removed.txt w]
foreach entry $removed {
  puts $channel "gate [join $entry]"
}
foreach entry $dropped {
  puts $channel "fill [join $entry]"
}
close $channel
