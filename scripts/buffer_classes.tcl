proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "BUFFERS ERROR cannot read $path"
    exit 2
  }
  return $path
}

# routed top on the kit's and the slice's abstracts
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
read_lef [need_file $kit/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [need_file $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [need_file [setting BUFFERS_SLICE_LEF build/rsb_slice/views/rsb_slice.lef]]
read_def [need_file [setting BUFFERS_TOP_DEF build/acrux_rsb/final/acrux_rsb.def]]
set list_path [setting BUFFERS_LIST build/checks/diagnosis/buffers.tsv]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# cell kinds by master name
proc kind {inst} {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^(BUF|HB)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^(SDF|DFF|DHL|DLL|ASYNC)} { return register }
    {^ICG} { return gate }
    {^rsb_slice$} { return slice }
    {^TIE} { return tie }
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# repeaters: every buffer, and every inverter that drives only inverters, with those it drives
foreach inst [$block getInsts] {
  set kinds([$inst getName]) [kind $inst]
}
set repeaters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$kinds($name) eq "buffer"} {
    set repeater($name) 1
    lappend repeaters $inst
    continue
  }
  if {$kinds($name) ne "inverter"} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [signal_loads $net] { $iterm getInst }]
  set load_kinds [lmap load $loads { set kinds([$load getName]) }]
  if {![llength $loads] || [llength [lsearch -all -inline -not -exact $load_kinds inverter]]} {
    continue
  }
  foreach member [concat [list $inst] $loads] {
    if {![info exists repeater([$member getName])]} {
      set repeater([$member getName]) 1
      lappend repeaters $member
    }
  }
}

proc is_repeater {inst} {
  info exists ::repeater([$inst getName])
}

proc unit_of {inst} {
  if {[regexp {^(u_[A-Za-z_]+[0-9]*)\.} [$inst getName] -> unit]} {
    return $unit
  }
  return anonymous
}

# tag of a load pin that ends a trace: clock, scan, scan_enable, reset, enable, or a unit or pin group
proc load_tag {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch $::kinds([$inst getName]) {
    register {
      switch $pin {
        CLK { return clock }
        SI { return scan }
        SE { return scan_enable }
      }
      return register:[unit_of $inst]
    }
    gate {
      switch $pin {
        CLK { return clock }
        SE { return scan_enable }
      }
      return enable
    }
    slice {
      switch -glob $pin {
        core_clk { return clock }
        scan_in* { return scan }
        scan_en - test_mode { return scan_enable }
        rst_n { return reset }
        wake { return enable }
      }
      regsub {_.*|\[.*} $pin {} group
      return slice_in:$group
    }
    macro { return macro }
  }
  return ""
}

proc port_tag {bterm} {
  set name [$bterm getName]
  switch -glob $name {
    core_clk - hclk { return clock }
    scan_in* - scan_out* { return scan }
    scan_en - test_mode { return scan_enable }
    core_rst_n - hresetn { return reset }
  }
  regsub {[0-9]*_.*|\[.*} $name {} group
  return port:$group
}

# loads at the ends of a net's repeater tree
proc final_loads {net} {
  if {[info exists ::final($net)]} {
    return $::final($net)
  }
  set tags {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set tags [port_tag $bterm] 1
    }
  }
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set tags [dict merge $tags [final_loads $next]]
      }
      continue
    }
    set tag [load_tag $iterm]
    if {$tag eq ""} {
      set tag logic
    }
    dict set tags $tag 1
  }
  set ::final($net) $tags
  return $tags
}

# register units and pins that a net reaches through any logic
proc sinks {net} {
  if {[info exists ::sinks($net)]} {
    return $::sinks($net)
  }
  set ::sinks($net) {}
  set tags {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set tags [port_tag $bterm] 1
    }
  }
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    set tag [load_tag $iterm]
    if {$tag ne ""} {
      dict set tags $tag 1
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set tags [dict merge $tags [sinks [$out getNet]]]
      }
    }
  }
  set ::sinks($net) $tags
  return $tags
}

# register units, ports and slice outputs that drive a net through any logic
proc sources {net} {
  if {[info exists ::sources($net)]} {
    return $::sources($net)
  }
  set ::sources($net) {}
  set tags {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set tags [port_tag $bterm] 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    switch $::kinds([$inst getName]) {
      register { dict set tags register:[unit_of $inst] 1 }
      gate { dict set tags clock 1 }
      tie { dict set tags tie 1 }
      macro { dict set tags macro 1 }
      slice {
        if {[string match scan_out* $pin]} {
          dict set tags scan 1
        } else {
          regsub {_.*|\[.*} $pin {} group
          dict set tags slice_out:$group 1
        }
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set tags [dict merge $tags [sources [$iterm getNet]]]
          }
        }
      }
    }
  }
  set ::sources($net) $tags
  return $tags
}

# the net in front of a repeater tree
proc original_net {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  return $net
}

proc any_match {tags pattern} {
  foreach tag [dict keys $tags] {
    if {[string match $pattern $tag]} {
      return 1
    }
  }
  return 0
}

proc only {tags allowed} {
  if {![dict size $tags]} {
    return 0
  }
  foreach tag [dict keys $tags] {
    if {$tag ni $allowed} {
      return 0
    }
  }
  return 1
}

proc net_class {inst} {
  set out [output_net $inst]
  set loads [expr {$out eq "NULL" ? {} : [final_loads $out]}]
  set origin [original_net $inst]
  set from [expr {$origin eq "NULL" ? {} : [sources $origin]}]
  if {[dict exists $loads clock] || [dict exists $from clock]} {
    return clock
  }
  if {[only $loads scan]} {
    return scan_links
  }
  if {[only $from {scan_enable reset register:u_reset}] || [only $loads {scan_enable reset}]} {
    return resets_scan_enable
  }
  if {[dict exists $loads enable]} {
    return gate_enables
  }
  set reach [expr {$out eq "NULL" ? {} : [sinks $out]}]
  if {[dict exists $from register:u_ingress] && [any_match $reach register:u_port*]} {
    return spine_lanes
  }
  if {[any_match $from slice_out:fetch] && [dict exists $reach register:u_fetch_merge]} {
    return slice_returns
  }
  if {([dict exists $from port:nack] || [dict exists $from port:wupd]) && [dict exists $reach register:u_ingress]} {
    return lane_inputs
  }
  if {[dict exists $from register:u_fetch_merge] && [dict exists $reach port:fetch]} {
    return fetch_outputs
  }
  if {[any_match $from register:u_port*] && [any_match $reach slice_in:*]} {
    return slice_feeds
  }
  return other
}

# the repair that added a repeater, by its name
proc repair_of {name} {
  switch -regexp -- $name {
    {^load_slew} { return load_slew }
    {^rebuffer} { return rebuffer }
    {^hold} { return hold }
    {^clkbuf} { return clkbuf }
    {^input[0-9]} { return input }
    {^output[0-9]} { return output }
    {^max_length} { return max_length }
    {^clock_(trunk|tap|tree_delay)} { return clock_trunk }
    {^scan_out_} { return scan_port }
    {^_[0-9]+_$} { return synthesis }
  }
  if {[regexp {^([A-Za-z]+)} $name -> prefix]} {
    return $prefix
  }
  return unnamed
}

# slices and the bands of the outline
set die [$block getDieArea]
set slices {}
foreach inst [$block getInsts] {
  if {$kinds([$inst getName]) eq "slice"} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $slices] != 8} {
  puts "BUFFERS ERROR expected 8 slices, found [llength $slices]"
  exit 2
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach slice $slices {
  lassign $slice name x0 y0 x1 y1
  if {$y1 <= $middle && $y1 > $spine_low} {
    set spine_low $y1
  }
  if {$y0 >= $middle && $y0 < $spine_high} {
    set spine_high $y0
  }
}
set rows_low [tcl::mathfunc::min {*}[lmap slice $slices { lindex $slice 2 }]]
set rows_high [tcl::mathfunc::max {*}[lmap slice $slices { lindex $slice 4 }]]
set slices_west [tcl::mathfunc::min {*}[lmap slice $slices { lindex $slice 1 }]]
set slices_east [tcl::mathfunc::max {*}[lmap slice $slices { lindex $slice 3 }]]

set columns [lsort -integer -unique [lmap slice $slices { lindex $slice 1 }]]

proc region {x y} {
  foreach slice $::slices {
    lassign $slice name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return over_slice
    }
  }
  if {$y < $::rows_low || $y > $::rows_high} {
    return outer_edge
  }
  set band spine
  if {$y <= $::spine_low || $y >= $::spine_high} {
    set band channel
  }
  if {$x < $::slices_west} {
    return ${band}_west_end
  }
  if {$x > $::slices_east} {
    return ${band}_east_end
  }
  set column 0
  foreach start [lrange $::columns 1 end] {
    if {$x >= $start} {
      incr column
    }
  }
  return ${band}_column$column
}

# every repeater by repair, net class and place
set list [open $list_path w]
puts $list [format "DIE %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
foreach slice $slices {
  lassign $slice name x0 y0 x1 y1
  puts $list [format "SLICE %s %.3f %.3f %.3f %.3f" $name [expr {$x0 / $micron}] [expr {$y0 / $micron}] \
    [expr {$x1 / $micron}] [expr {$y1 / $micron}]]
}
set count {}
set areas {}
set places {}
set other_routes {}
foreach inst $repeaters {
  set name [$inst getName]
  set repair [repair_of $name]
  set class [net_class $inst]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $micron}]
  set y [expr {($y + [$master getHeight] / 2.0) / $micron}]
  set place [region [expr {$x * $micron}] [expr {$y * $micron}]]
  puts $list [format "BUFFER %s %s %s %s %s %.3f %.3f %.4f" $name [$master getName] $repair $class $place $x $y $area]
  dict incr count $class,$repair
  if {![dict exists $areas $class,$repair]} {
    dict set areas $class,$repair 0.0
  }
  dict set areas $class,$repair [expr {[dict get $areas $class,$repair] + $area}]
  dict incr places $repair,$place
  if {$class eq "other"} {
    set origin [original_net $inst]
    set from [lsort [dict keys [expr {$origin eq "NULL" ? {} : [sources $origin]}]]]
    set to [lsort [dict keys [final_loads [output_net $inst]]]]
    dict incr other_routes "[join $from +] [join $to +]"
  }
}
close $list

# table: net class by repair, with totals
set repairs [lsort -unique [lmap key [dict keys $count] { lindex [split $key ,] 1 }]]
set classes {spine_lanes slice_returns resets_scan_enable gate_enables scan_links clock lane_inputs fetch_outputs
  slice_feeds other}
puts "HEADER CLASS repair net count area_um2"
foreach class $classes {
  foreach repair $repairs {
    if {[dict exists $count $class,$repair]} {
      puts [format "CLASS %s %s %d %.2f" $repair $class [dict get $count $class,$repair] [dict get $areas $class,$repair]]
    }
  }
}
foreach repair $repairs {
  set total 0
  set total_area 0.0
  foreach class $classes {
    if {[dict exists $count $class,$repair]} {
      incr total [dict get $count $class,$repair]
      set total_area [expr {$total_area + [dict get $areas $class,$repair]}]
    }
  }
  puts [format "CLASS %s all %d %.2f" $repair $total $total_area]
}
foreach class $classes {
  set total 0
  set total_area 0.0
  foreach repair $repairs {
    if {[dict exists $count $class,$repair]} {
      incr total [dict get $count $class,$repair]
      set total_area [expr {$total_area + [dict get $areas $class,$repair]}]
    }
  }
  puts [format "CLASS all %s %d %.2f" $class $total $total_area]
}
puts [format "CLASS all all %d %.2f" [llength $repeaters] \
  [tcl::mathop::+ 0.0 {*}[dict values $areas]]]

# where each repair placed its repeaters
puts "HEADER PLACE repair region count"
foreach key [lsort [dict keys $places]] {
  lassign [split $key ,] repair place
  puts [format "PLACE %s %s %d" $repair $place [dict get $places $key]]
}

# the largest groups of the other class, by what drives them and what they reach
puts "HEADER OTHER count drivers loads"
set routes [lsort -integer -decreasing -stride 2 -index 1 $other_routes]
foreach {route number} [lrange $routes 0 39] {
  puts [format "OTHER %d %s" $number $route]
}
exit 0
