# the placed slice as DEF and netlist, for sign-off, equivalence and the floorplan check; the session fails on
# an unconstrained endpoint, a constraint that names nothing, an illegal macro or an unconnected supply
source $::env(SLICE_FLOW_DIR)/libraries.tcl
read_db $::env(SLICE_RESULTS)/3_place.odb
set block [ord::get_db_block]
set placed $::env(SLICE_PLACED)
set faults {}

# every name or pattern in a query of the constraints must find something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::all_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -filter}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [all_QUERY -quiet {*}$options $pattern]]} { lappend ::faults "QUERY $pattern matches nothing" }
    }
    return [all_QUERY {*}$args]
  }]
}
read_sdc $::env(SLICE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::all_$query ::$query
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# every timing end has a constraint, but for ends that a tie cell holds
set unconstrained {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if {[get_property $pin slack_max] < 1e20} continue
  # spare flops are unclocked until a fix uses them
  if {[string match "$::env(SPARE_PREFIX)*" [get_full_name $pin]]} continue
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] && [string match TIE* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} continue
  lappend unconstrained [get_full_name $pin]
}
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# and every input but the clock starts a constrained path
foreach port [all_inputs -no_clocks] {
  if {[get_property $port slack_max] > 1e20} { lappend faults "input [get_full_name $port] starts no constrained path" }
}

# macros placed, locked, inside the core and clear of each other
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "LOCKED"} { lappend faults "[$inst getName] is not locked" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "grid of $net: $message" }
}

# placed timing at the slow corner
report_worst_slack -max -digits 1 > $placed/timing.txt
report_tns -digits 1 >> $placed/timing.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $placed/timing.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $placed/timing.txt

write_def $placed/rsb_slice.def
write_verilog -remove_cells {TAPCELL*} $placed/rsb_slice.v

foreach fault $faults { puts "FAULT: $fault" }
puts "placed slice: [llength $faults] faults, worst setup slack [format %.1f [worst_slack -max]] ps"
if {[llength $faults]} { exit 1 }
