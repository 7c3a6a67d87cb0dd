# Hold at the data pin and clock slew at the clock pin of named flops of the routed top, at one corner a session,
# for the spare flops that a metal-only change put to use. Exits 1 on a negative hold or a slew over
# FLOPS_MAX_SLEW_PS, and 2 on anything it cannot read.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOPS ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLOPS ERROR cannot read $path"
    exit 2
  }
  return $path
}

set corner [need FLOPS_CORNER]
foreach library [concat [need FLOPS_LIBS] [need FLOPS_SLICE_LIB]] {
  read_liberty [need_file $library]
}
read_verilog [need_file [need FLOPS_NETLIST]]
link_design acrux_rsb
read_spef [need_file [need FLOPS_SPEF]]
set ::clock_tree_built 1
read_sdc [need_file [need FLOPS_SDC]]
set_propagated_clock [all_clocks]

set faults 0
foreach name [need FLOPS_NAMES] {
  set clock [get_pins -quiet "$name/CLK"]
  set data [get_pins -quiet "$name/D"]
  if {[llength $clock] != 1 || [llength $data] != 1} {
    puts "FLOPS ERROR no flop $name"
    exit 2
  }
  set clocks [get_property $clock clocks]
  if {![llength $clocks]} {
    puts "FLOPS FAIL $name is not clocked"
    incr faults
    continue
  }
  set slew [get_property $clock slew_max]
  set hold [get_property $data slack_min]
  set setup [get_property $data slack_max]
  puts [format "FLOPS %s %s: clock %s, slew %.1f ps, hold %.1f ps, setup %.1f ps" $corner $name \
    [get_full_name [lindex $clocks 0]] $slew $hold $setup]
  set worst_hold [expr {[info exists worst_hold] ? min($worst_hold, $hold) : $hold}]
  set worst_slew [expr {[info exists worst_slew] ? max($worst_slew, $slew) : $slew}]
  if {$hold < 0} {
    puts "FLOPS FAIL $name misses hold at $corner"
    incr faults
  }
  if {$slew > $::env(FLOPS_MAX_SLEW_PS)} {
    puts "FLOPS FAIL $name has a clock slew over $::env(FLOPS_MAX_SLEW_PS) ps at $corner"
    incr faults
  }
}
if {[info exists worst_hold]} {
  puts [format "FIGURE metal_flop_hold_ps_%s %.1f" $corner $worst_hold]
  puts [format "FIGURE metal_flop_clock_slew_ps_%s %.1f" $corner $worst_slew]
}
exit [expr {$faults ? 1 : 0}]
