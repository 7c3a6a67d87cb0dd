# the placed top as DEF and netlist; the session fails on a constraint that names nothing, an unconstrained
# endpoint, a slice placed off its place or facing away from the spine, or an unconnected supply
read_db $::env(TOP_RESULTS)/3_6_place_repair_timing.odb
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set faults {}

# constraints, each pattern of which must find something on its own
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    set options [lrange $args 0 end-1]
    if {[lsearch -glob $options -of_objects] < 0} {
      foreach pattern [lindex $args end] {
        if {![llength [sdc_QUERY -quiet {*}$options $pattern]]} {
          lappend ::faults "QUERY $pattern matches nothing"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(TOP_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::sdc_$query ::$query
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# every input with a delay and every end with a constraint; the core reset pin is bounded by a maximum delay
# and has no clock, so the timer lists it and its synchronizer's first stage
proc from_core_reset {pin_name} {
  if {$pin_name eq "core_rst_n"} {
    return 1
  }
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    if {"core_rst_n" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
with_output_to_variable report { check_setup -verbose }
set warning ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} continue
  set name [string trim $line]
  if {$name eq "" || [from_core_reset $name]} continue
  # a spare flop's clock is tied low until a fix uses it
  if {[string match "$::env(SPARE_PREFIX)*" $name]} continue
  lappend faults "$warning $name"
}

# slices: fixed, inside the die, apart, and with the pin edge toward the spine, which the rows span
source $::env(FLOW_DIR)/geometry.tcl
set spine_low [tcl::mathfunc::min {*}[lmap row [$block getRows] { um [[$row getBBox] yMin] }]]
set spine_high [tcl::mathfunc::max {*}[lmap row [$block getRows] { um [[$row getBBox] yMax] }]]
set die [$block getDieArea]
set boxes {}
foreach name [slice_instances] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name lies outside the die"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "$name overlaps another slice"
    }
  }
  lappend boxes $box
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pin_y [um $y]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  if {[um [$box yMin]] >= $spine_high - 1e-3} {
    set edge [um [$box yMin]]
  } else {
    set edge [um [$box yMax]]
  }
  set gap [expr {min(abs($edge - $spine_low), abs($edge - $spine_high))}]
  if {abs($mean - $edge) > 1.0 || $gap > 2.0} {
    lappend faults [format "%s has its pins at %.1f um, away from the spine" $name $mean]
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net: $message"
  }
}

file mkdir $::env(TOP_PLACED)
write_def $::env(TOP_PLACED)/acrux_rsb.def
write_verilog $::env(TOP_PLACED)/acrux_rsb.v
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_min_period
with_output_to_variable paths { report_checks -path_delay max -group_path_count 10 -format end }
set file [open $::env(TOP_PLACED)/timing.txt w]
puts $file $paths
close $file

if {[llength $faults]} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  utl::error FLW 41 "[llength $faults] faults in the placed top"
}
utl::report "placed top: no fault"
