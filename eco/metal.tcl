set repository [file normalize [file join [file dirname [info script]] ..]]
source $repository/flow/rsb_slice/lefs.tcl
read_lef $::env(ECO_SLICE_LEF)
read_def $::env(ECO_START_DEF)
source $::env(ECO_ROUTER_TCL)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

set bottom_layer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "M2"}]
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M5"}]
set frozen_from [expr {[[[$block getTech] findLayer $top_layer] getRoutingLevel] + 1}]

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  lsort $pins
}

proc cells {block} {
  lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
}

# the routing level of a shape: a wire's layer, or the upper layer of a via
proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  [$shape getTechLayer] getRoutingLevel
}

proc shape_layer_name {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  $via getName
}

# wire and via shapes of a net that reach the given routing level or above
proc shapes_from {net level} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set shape_level [shape_level $shape]
    if {$shape_level >= $level} {
      lappend shapes [list $shape_level [shape_layer_name $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}

# a net's name as the database holds it, from a DEF token with escaped brackets
proc def_name {token} {
  string map {\\ ""} $token
}

# A held net becomes special, with each shape of its wire as a special wire, so that the router neither moves nor
# reroutes it; wire type FIXED and dont_touch do not hold a net in place.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# connections and cells before the edit
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [connections $net]
}
set cells_before [cells $block]

# the edit
unset -nocomplain ::metal_nets
source $::env(ECO_EDIT)
if {![info exists ::metal_nets]} {
  utl::error ECO 20 "the edit sets no ::metal_nets"
}
if {[cells $block] ne $cells_before} {
  utl::error ECO 21 "the edit adds, removes, moves or resizes cells"
}

# the edit's list against the nets whose connections changed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [connections $net]} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  if {$name ni $::metal_nets} {
    utl::error ECO 22 "net $name changed its connections but is not in ::metal_nets"
  }
}
# the netlist of the edit, without fill and taps, for sign-off's equivalence check
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  set master
}]]
write_verilog -remove_cells $physical $out/acrux_rsb.v

set expected $before
foreach name $::metal_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set expected $name [connections $net]
  }
}
set metal {}
foreach name $::metal_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 23 "no net $name"
  }
  if {[$net isSpecial]} {
    utl::error ECO 24 "net $name is a supply net"
  }
  dict set metal $name $net
}

# A net that only gains pins keeps its wire, and the router adds the branches to the new pins. Every other
# changed net is routed anew, so it may have no wire above the top layer.
set kept {}
set anew {}
dict for {name net} $metal {
  set pins [connections $net]
  set lost 0
  if {[dict exists $before $name]} {
    foreach pin [dict get $before $name] {
      if {$pin ni $pins} {
        incr lost
      }
    }
  }
  set upper [shapes_from $net $frozen_from]
  if {$lost == 0 && [$net getWire] ne "NULL"} {
    dict set kept $name [list $upper [shapes_from $net 0]]
    continue
  }
  if {[llength $upper]} {
    utl::error ECO 25 "net $name loses $lost pins and has [llength $upper] shapes above $top_layer, which a route\
      below $top_layer would remove"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend anew $name
}
utl::info ECO 30 "[dict size $metal] changed nets: [dict size $kept] keep their wires ([join [dict keys $kept]]),\
  [llength $anew] are routed anew ([join $anew])"

# every other net held
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $metal [$net getName]]} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
utl::info ECO 31 "$held nets held as special nets with $shapes shapes"

# The changed nets are routed globally between the bottom and the top layer. A kept net with wire above the top
# layer would be routed anew by a detailed route held to the top layer, so the detailed route then reaches up to
# that wire, and the checks below hold new wire to the top layer.
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -verbose
set reach [expr {$frozen_from - 1}]
dict for {name shapes} $kept {
  foreach shape [lindex $shapes 0] {
    set reach [expr {max($reach, [lindex $shape 0])}]
  }
}
set reach_layer [[[$block getTech] findRoutingLayer $reach] getName]
set_routing_layers -signal $bottom_layer-$reach_layer -clock $bottom_layer-$reach_layer
metal_detailed_route $out/metal_drc.rpt
set violations [metal_violations $out/metal_drc.rpt [dict keys $metal]]

# Violations that the route leaves between changed nets are mended by routing every changed net again, up to three
# times, with their wires deleted. Before each round, the two inputs of a two-input spare gate on a violating net
# trade places, which leaves its function as it is and moves the wire to the other pin: on release 1.4's change the
# first route left three end-of-line spacings on M2 at two neighbouring spares' pins, and no route of the same
# pins avoided them.
proc violating_nets {report nets} {
  set found {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source] && [string range $source 4 end] in $nets} {
          dict set found [string range $source 4 end] 1
        }
      }
    }
  }
  close $channel
  return [dict keys $found]
}
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set again [violating_nets $out/metal_drc.rpt [dict keys $metal]]
  set swapped {}
  foreach name $again {
    foreach iterm [[dict get $metal $name] getITerms] {
      set inst [$iterm getInst]
      if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]] || [$inst getName] in $swapped} continue
      if {![regexp {^(NAND2|NOR2|XOR2)} [[$inst getMaster] getName]]} continue
      set a [$inst findITerm A]
      set b [$inst findITerm B]
      set net_a [$a getNet]
      set net_b [$b getNet]
      $a disconnect
      $b disconnect
      $a connect $net_b
      $b connect $net_a
      dict set expected [$net_a getName] [connections $net_a]
      dict set expected [$net_b getName] [connections $net_b]
      lappend swapped [$inst getName]
    }
  }
  dict for {name net} $metal {
    if {[dict exists $kept $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info ECO 37 "route round [expr {$round + 1}]: violations on [join $again], inputs traded at [join $swapped],\
    every new net routed again"
  set_global_routing_layer_adjustment $bottom_layer [expr {0.25 * $round}]
  set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
  global_route -verbose
  set_routing_layers -signal $bottom_layer-$reach_layer -clock $bottom_layer-$reach_layer
  metal_detailed_route $out/metal_drc.rpt
  set violations [metal_violations $out/metal_drc.rpt [dict keys $metal]]
}
set faults [metal_wiring_faults]
utl::info ECO 32 "after the route: $violations violations on the changed nets, $faults wiring faults"
if {[cells $block] ne $cells_before} {
  utl::error ECO 26 "the route adds or moves cells"
}

# kept nets: nothing above the top layer moves
dict for {name shapes} $kept {
  lassign $shapes upper all
  set net [dict get $metal $name]
  if {[shapes_from $net $frozen_from] ne $upper} {
    utl::error ECO 27 "the route changed the wiring of $name above $top_layer"
  }
  set now [shapes_from $net 0]
  set moved 0
  foreach shape $all {
    if {$shape ni $now} {
      incr moved
    }
  }
  utl::info ECO 33 "$name keeps [expr {[llength $all] - $moved}] of its [llength $all] shapes, and has\
    [expr {[llength $now] - [llength $all] + $moved}] new ones"
}
foreach name $anew {
  if {[llength [shapes_from [dict get $metal $name] $frozen_from]]} {
    utl::error ECO 29 "the route put wire of $name above $top_layer"
  }
}
dict for {name net} $metal {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::error ECO 28 "net $name is left unrouted"
  }
}
if {$violations > 0 || $faults > 0} {
  # the spares at the violations, for a new edit that leaves them out
  set channel [open $out/avoid.txt w]
  foreach name [violating_nets $out/metal_drc.rpt [dict keys $metal]] {
    foreach iterm [[dict get $metal $name] getITerms] {
      if {[string match "$::env(SPARE_PREFIX)*" [[$iterm getInst] getName]]} {
        puts $channel [[$iterm getInst] getName]
      }
    }
  }
  close $channel
  utl::error ECO 34 "the route leaves $violations violations and $faults wiring faults"
}
write_def $out/metal_scratch.def

# the changed nets' entries from the scratch session's DEF
set unescaped {}
foreach name [dict keys $metal] {
  dict set unescaped [def_name $name] $name
}
set entries {}
set scratch_vias {}
set section ""
set current ""
set channel [open $out/metal_scratch.def]
while {[gets $channel line] >= 0} {
  if {[regexp {^(VIAS|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (VIAS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq "VIAS"} {
    lappend scratch_vias $line
  } elseif {$section eq "NETS"} {
    if {[regexp {^    - (\S+)} $line -> token]} {
      set current [expr {[dict exists $unescaped [def_name $token]] ? [def_name $token] : ""}]
      if {$current ne ""} {
        dict set entries $current {}
      }
    }
    if {$current ne ""} {
      dict lappend entries $current $line
    }
  }
}
close $channel
foreach name [dict keys $unescaped] {
  if {![dict exists $entries $name]} {
    utl::error ECO 40 "the scratch DEF has no entry of net $name"
  }
}

# The start DEF is copied line by line, but for the changed nets' entries, and new nets follow the last entry.
# The VIAS section must not change, as every via that a new wire uses has to be defined in the start.
set new_nets [lmap name [dict keys $unescaped] {
  if {[dict exists $before [dict get $unescaped $name]]} continue
  set name
}]
set input [open $::env(ECO_START_DEF)]
set output [open $out/acrux_rsb.def w]
set section ""
set start_vias {}
set replaced 0
while {[gets $input line] >= 0} {
  if {[regexp {^NETS (\d+) ;} $line -> count]} {
    puts $output "NETS [expr {$count + [llength $new_nets]}] ;"
    set section NETS
    set current ""
    continue
  }
  if {[regexp {^VIAS } $line]} {
    set section VIAS
  } elseif {$line eq "END VIAS"} {
    set section ""
  } elseif {$section eq "VIAS"} {
    lappend start_vias $line
  } elseif {$section eq "NETS"} {
    if {$line eq "END NETS"} {
      foreach name $new_nets {
        puts $output [join [dict get $entries $name] \n]
      }
      set section ""
    } else {
      if {[regexp {^    - (\S+)} $line -> token]} {
        set current [expr {[dict exists $entries [def_name $token]] ? [def_name $token] : ""}]
        if {$current ne ""} {
          puts $output [join [dict get $entries $current] \n]
          incr replaced
        }
      }
      if {$current ne ""} {
        continue
      }
    }
  }
  puts $output $line
}
close $input
close $output
if {$scratch_vias ne $start_vias} {
  utl::error ECO 41 "the route defined vias that the start DEF lacks"
}
utl::info ECO 35 "$out/acrux_rsb.def: $replaced net entries replaced, [llength $new_nets] added"

# The patched DEF is read back into a fresh design, written as the database of the flow's final steps, and
# checked: the edit's connections, no violation on a changed net and no open.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $out/acrux_rsb.def
set block [ord::get_db_block]
if {[cells $block] ne $cells_before} {
  utl::error ECO 42 "the patched DEF has other cells than the start"
}
set mismatches 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $expected $name] || [dict get $expected $name] ne [connections $net]} {
    incr mismatches
  }
}
if {$mismatches || [llength [$block getNets]] != [dict size $expected]} {
  utl::error ECO 43 "the patched DEF differs from the edit in the connections of $mismatches nets"
}
if {[info exists ::env(ECO_DB)]} {
  write_db $::env(ECO_DB)
}
metal_check $out/metal_check.rpt
set violations [metal_violations $out/metal_check.rpt [dict keys $metal]]
set faults [metal_wiring_faults]
utl::info ECO 36 "patched DEF: connections as edited, $violations violations on the changed nets, $faults wiring faults\
  in the whole design"
if {$violations > 0} {
  utl::error ECO 44 "the patched DEF has $violations violations on the changed nets"
}
