# estimate: wire parasitics of one placed level from its DEF, written as SPEF
# report: power of both levels linked flat, with each level's parasitics and each run's activity
if {$::env(POWER_STEP) eq "estimate"} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
  }
  read_def $::env(POWER_DEF)
  source $::env(POWER_RC)
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
  exit 0
}

foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design acrux_rsb

# clocks, drivers and loads of the functional constraints; the port budgets need the sign-off helper, which
# power does not use, so a line that fails here is only reported
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  puts "constraints read in part: $message"
  if {![llength [all_clocks]]} {
    error "no clock defined"
  }
}

if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
foreach slice [get_cells -filter "ref_name == rsb_slice" *] {
  read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
}

# Each leaf cell's level and group, for the group table. Clock tree cells are the buffers and inverters on the
# clock network, whose switching power holds that of the clock nets they drive.
proc power_group {cell} {
  set library_cell [get_lib_cells -of_objects $cell]
  set name [get_property $cell ref_name]
  if {[get_property $library_cell is_memory]} {
    return register_files
  }
  if {[regexp "(^|/)$::env(SPARE_PREFIX)\\d+_" [get_full_name $cell]]} {
    return spares
  }
  if {[string match ICG* $name]} {
    return clock_gates
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
    return registers
  }
  set buffer [get_property $library_cell is_buffer]
  set inverter [get_property $library_cell is_inverter]
  if {!$buffer && !$inverter} {
    return logic
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[sta::is_clock $output]} {
    return clock_tree
  }
  if {$buffer || [repeating_inverter $cell $output]} {
    return buffers
  }
  return logic
}

# a slice's pin at the top belongs to a hierarchical cell, which has no library cell
proc is_inverter {cell} {
  if {[get_property $cell is_hierarchical]} {
    return 0
  }
  get_property [get_lib_cells -of_objects $cell] is_inverter
}

# an inverter that drives only inverters, or one driven by such an inverter, is half of a repeater
proc drives_only_inverters {output} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {![llength $loads] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} {
    return 0
  }
  foreach load $loads {
    if {![is_inverter [get_cells -of_objects $load]]} {
      return 0
    }
  }
  return 1
}

proc repeating_inverter {cell output} {
  if {[drives_only_inverters $output]} {
    return 1
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  return [expr {[is_inverter [get_cells -of_objects $driver]] && [drives_only_inverters $driver]}]
}

set groups [expr {[info exists ::env(POWER_GROUPS)] && $::env(POWER_GROUPS)}]
if {$groups} {
  set members {}
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set level top
    regexp {^(u_slice[0-9]+)/} [get_full_name $cell] -> level
    dict lappend members "$level [power_group $cell]" $cell
  }
  array set scene_keys {}
  set scene [sta::parse_scene scene_keys]
}

set report [open $::env(POWER_REPORT) w]
foreach run $::env(POWER_RUNS) vcd $::env(POWER_VCDS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd

  # pins that the run annotated, out of those that power counts
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    error "unreadable activity annotation: $annotation"
  }
  sta::redirect_string_begin
  report_power -digits 6
  set power [sta::redirect_string_end]
  puts $report "RUN $run"
  puts $report "ANNOTATED $annotated OF [expr {$annotated + $missing}]"
  puts $report $power

  # every level's own cells by group, in watts: internal, switching, leakage, total
  if {$groups} {
    dict for {key cells} $members {
      set sums {0.0 0.0 0.0 0.0}
      foreach cell $cells {
        set sums [lmap sum $sums part [sta::instance_power $cell $scene] { expr {$sum + $part} }]
      }
      puts $report "GROUP $key $sums"
    }
  }
}
close $report
