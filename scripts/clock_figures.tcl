# Clock arrival at every register of the routed top at one corner, with the wake flops apart from the rest of
# the core_clk tree. Each wake flop is clocked at its slice's tap ahead of the top's registers, so the tree's
# skew is read without them and their offset is given on its own. Run with sta from the repository's root:
#   CLOCK_CORNER=SS sta -no_init -no_splash -exit scripts/clock_figures.tcl
# Exits 2 on anything it cannot read.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "CLOCK ERROR cannot read $path"
    exit 2
  }
  puts "CLOCK read $path"
  return $path
}

set corner [setting CLOCK_CORNER SS]
set views [dict create SS slow TT typical FF fast]
if {![dict exists $views $corner]} {
  puts "CLOCK ERROR corner $corner is none of SS, TT, FF"
  exit 2
}
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set top_netlist [need_file [setting CLOCK_TOP_NETLIST build/acrux_rsb/final/acrux_rsb.v]]
set top_spef [need_file [setting CLOCK_TOP_SPEF build/acrux_rsb/final/acrux_rsb.spef]]
set slice_view [need_file [setting CLOCK_SLICE_VIEW build/rsb_slice/views/rsb_slice_[dict get $views $corner].lib]]
set sdc [need_file [setting CLOCK_SDC constraints/acrux_rsb.func.sdc]]

# libraries of the corner, the register file's typical view and the slice's view of the corner
foreach vt {LVT RVT SLVT} {
  set libraries [glob -nocomplain $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
  if {![llength $libraries]} {
    puts "CLOCK ERROR no $vt library of corner $corner in $kit"
    exit 2
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_liberty [need_file $kit/fakeregfile_128x64.lib]
read_liberty $slice_view

# design, parasitics and constraints as sign-off reads them after the clock tree
read_verilog $top_netlist
link_design acrux_rsb
read_spef $top_spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# Arrival of the active rise at a clock pin, midway between early and late as sign-off takes it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts "CLOCK ERROR no clock arrives at [get_full_name $pin]"
    exit 2
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {corner clock group pins} {
  if {![llength $pins]} {
    puts "CLOCK ERROR $clock has no $group"
    exit 2
  }
  set times [lsort -real -index 1 [lmap pin $pins { list [get_full_name $pin] [arrival $pin] }]]
  set first [lindex $times 0]
  set last [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 1 }]] / [llength $times]}]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  puts [format "CLOCK %s %s %-14s %5d pins  insertion %6.1f to %6.1f ps  mean %6.1f ps  skew %6.1f ps" \
    $corner $clock $group [llength $times] [lindex $first 1] [lindex $last 1] $mean $skew]
  puts [format "CLOCK %s %s %-14s earliest %s, latest %s" $corner $clock $group [lindex $first 0] [lindex $last 0]]
  return [list $mean $skew [lindex $first 1] [lindex $last 1] $times]
}

# registers of each clock, hard blocks apart
foreach clock {core_clk hclk} {
  set registers {}
  set wake {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    if {[string match "*wake*" [get_full_name $pin]]} {
      lappend wake $pin
    } else {
      lappend registers $pin
    }
  }
  lassign [summary $corner $clock registers $registers] mean skew earliest latest
  puts [format "FIGURE clock_%s_insertion_min_ps_%s %.1f" $clock $corner $earliest]
  puts [format "FIGURE clock_%s_insertion_max_ps_%s %.1f" $clock $corner $latest]
  puts [format "FIGURE clock_%s_insertion_mean_ps_%s %.1f" $clock $corner $mean]
  puts [format "FIGURE clock_%s_skew_ps_%s %.1f" $clock $corner $skew]
  if {![llength $wake]} {
    continue
  }

  # wake flops against the mean of the tree's own registers
  lassign [summary $corner $clock "wake flops" $wake] wake_mean wake_skew wake_earliest wake_latest wake_times
  foreach item $wake_times {
    puts [format "CLOCK %s %s wake flop %-28s %6.1f ps, %+6.1f ps from the mean" $corner $clock \
      [lindex $item 0] [lindex $item 1] [expr {[lindex $item 1] - $mean}]]
  }
  puts [format "FIGURE clock_wake_offset_mean_ps_%s %.1f" $corner [expr {$wake_mean - $mean}]]
  puts [format "FIGURE clock_wake_offset_min_ps_%s %.1f" $corner [expr {$wake_earliest - $mean}]]
  puts [format "FIGURE clock_wake_offset_max_ps_%s %.1f" $corner [expr {$wake_latest - $mean}]]
  set all [concat $registers $wake]
  lassign [summary $corner $clock "all registers" $all] all_mean all_skew
  puts [format "FIGURE clock_%s_skew_with_wake_ps_%s %.1f" $clock $corner $all_skew]
}

# slice clock pins, whose own insertion delay is inside the slice's view
set slice_pins [lsort [lmap cell [get_cells -filter "ref_name == rsb_slice" *] { get_pins [get_full_name $cell]/core_clk }]]
if {[llength $slice_pins] != 8} {
  puts "CLOCK ERROR expected 8 slice clock pins, found [llength $slice_pins]"
  exit 2
}
summary $corner core_clk "slice pins" $slice_pins
exit 0
