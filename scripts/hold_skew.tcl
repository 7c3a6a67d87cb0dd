proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "HOLD ERROR cannot read $path"
    exit 2
  }
  return $path
}

set corner [setting HOLD_CORNER FF]
set views [dict create SS slow TT typical FF fast]
if {![dict exists $views $corner]} {
  puts "HOLD ERROR corner $corner is none of SS, TT, FF"
  exit 2
}
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set top_netlist [need_file [setting HOLD_TOP_NETLIST build/acrux_rsb/final/acrux_rsb.v]]
set top_spef [need_file [setting HOLD_TOP_SPEF build/acrux_rsb/final/acrux_rsb.spef]]
set slice_view [need_file [setting HOLD_SLICE_VIEW build/rsb_slice/views/rsb_slice_[dict get $views $corner].lib]]
set sdc [need_file [setting HOLD_SDC constraints/acrux_rsb.func.sdc]]
set buffer_list [need_file [setting HOLD_BUFFERS build/checks/diagnosis/buffers.tsv]]

# hold buffers and the net class that the buffer list gives them
set groups {}
set handle [open $buffer_list]
while {[gets $handle line] >= 0} {
  lassign $line kind name master repair class
  if {$kind eq "BUFFER" && $repair eq "hold"} {
    dict set groups $name [expr {$class eq "scan_links" ? "scan_links" : "functional"}]
  }
}
close $handle
if {![dict size $groups]} {
  puts "HOLD ERROR $buffer_list lists no hold buffers"
  exit 2
}

foreach vt {LVT RVT SLVT} {
  set libraries [glob -nocomplain $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
  if {![llength $libraries]} {
    puts "HOLD ERROR no $vt library of corner $corner in $kit"
    exit 2
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_liberty [need_file $kit/fakeregfile_128x64.lib]
read_liberty $slice_view

# design, parasitics and constraints after the clock tree
read_verilog $top_netlist
link_design acrux_rsb
read_spef $top_spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The clock pin that launches a path: a register's own, or the slice's clock pin for a slice output, whose
# clock-to-output arc holds the slice's own insertion delay.
proc launch_pin {start} {
  if {[get_property $start direction] ne "output"} {
    return ""
  }
  set cell [get_cells -of_objects $start]
  foreach name {CLK core_clk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}

proc kind_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "rsb_slice"} {
    return slice
  }
  return top
}

# A hold buffer driven by another that drives nothing else lies on the same worst path, so only the first of
# each chain is traced.
proc inside_chain {name} {
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1 || ![dict exists $::groups [get_full_name [get_cells -of_objects $driver]]]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  return [expr {[llength $loads] == 1}]
}

# worst hold path through each hold buffer, and the clocks at both of its ends
set seen {}
set rows {}
set buffers_of {}
set skipped 0
dict for {name group} $groups {
  set output [get_pins -quiet $name/Y]
  if {![llength $output]} {
    puts "HOLD ERROR no pin $name/Y in the netlist"
    exit 2
  }
  dict lappend buffers_of $group $name
  if {[inside_chain $name]} {
    continue
  }
  set path [find_timing_paths -through $output -path_delay min]
  if {[llength $path] != 1} {
    incr skipped
    continue
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[dict exists $seen $group,$endpoint]} {
    continue
  }
  dict set seen $group,$endpoint 1
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set launch [launch_pin $start]
  set capture [get_property $path endpoint_clock_pin]
  if {$launch eq "" || $capture eq ""} {
    dict lappend rows "$group port" [list $slack ""]
    dict lappend rows "$group all" [list $slack ""]
    continue
  }
  set launch_time [arrival $launch]
  set capture_time [arrival $capture]
  set route "[kind_of $launch]_to_[kind_of $capture]"
  dict lappend rows "$group $route" [list $slack [expr {$capture_time - $launch_time}]]
  dict lappend rows "$group all" [list $slack [expr {$capture_time - $launch_time}]]
}

proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return "- - -"
  }
  if {$count % 2} {
    set median [lindex $values [expr {$count / 2}]]
  } else {
    set median [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
  }
  return [format "%.1f %.1f %.1f" [lindex $values 0] $median [lindex $values end]]
}

# Skew is the capture clock's arrival minus the launch clock's, each the mean of early and late. A slice's own
# insertion delay is inside its view, so routes that start or end at a slice read the slice's clock pin.
puts "HEADER HOLD corner group route buffers endpoints skew_min_ps skew_median_ps skew_max_ps slack_min_ps slack_median_ps slack_max_ps"
foreach group {scan_links functional} {
  set count [expr {[dict exists $buffers_of $group] ? [llength [dict get $buffers_of $group]] : 0}]
  foreach route {all top_to_top slice_to_top top_to_slice slice_to_slice port} {
    if {![dict exists $rows "$group $route"]} {
      continue
    }
    set items [dict get $rows "$group $route"]
    set skews [lsearch -all -inline -not -exact [lmap item $items { lindex $item 1 }] ""]
    set slacks [lmap item $items { lindex $item 0 }]
    puts [format "HOLD %s %s %s %s %d %s %s" $corner $group $route [expr {$route eq "all" ? $count : "-"}] \
      [llength $items] [spread $skews] [spread $slacks]]
  }
}
puts "HOLD $corner chains without a hold path: $skipped"
exit 0
