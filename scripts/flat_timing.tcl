# Flat timing of the top with every slice's routed netlist and parasitics, at one corner a session. The slices
# are hierarchical instances here, not timing models, so paths across their edges and the wake flop's path to
# each root clock gate are timed cell by cell. Exits 1 on a setup slack under FLAT_MIN_SETUP_PS (0 if unset) or
# a negative hold, and 2 on anything it cannot read.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLAT ERROR cannot read $path"
    exit 2
  }
  return $path
}

set corner [need FLAT_CORNER]
set libraries [need FLAT_LIBS]
set top_netlist [need_file [need FLAT_TOP_NETLIST]]
set top_spef [need_file [need FLAT_TOP_SPEF]]
set slice_netlist [need_file [need FLAT_SLICE_NETLIST]]
set slice_spef [need_file [need FLAT_SLICE_SPEF]]
set sdc [need_file [need FLAT_SDC]]
set report [need FLAT_REPORT]

# design
foreach library $libraries {
  read_liberty [need_file $library]
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design acrux_rsb

set slices [get_cells -filter "ref_name == rsb_slice" *]
if {[llength $slices] != 8} {
  puts "FLAT ERROR expected 8 slice instances, found [llength $slices]"
  exit 2
}

# parasitics, the top's nets and each slice's copy under its instance
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

# constraints, as after the clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set out [open $report w]
proc say {line} {
  upvar out out
  puts $line
  puts $out $line
}

# worst paths
set failed 0
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
say "FLAT corner $corner"
say [format "FIGURE flat_setup_slack_ps_%s %.1f" $corner $setup]
say [format "FIGURE flat_hold_slack_ps_%s %.1f" $corner $hold]
# setup is held to the guard band kept for later changes, hold to zero
set setup_bound [expr {[info exists ::env(FLAT_MIN_SETUP_PS)] ? $::env(FLAT_MIN_SETUP_PS) : 0.0}]
if {$setup < $setup_bound} {
  say [format "FLAT setup slack %.1f ps is under the bound of %.1f ps" $setup $setup_bound]
  set failed 1
}
if {$hold < 0} {
  set failed 1
}

# root clock gate enables, from the wake flops clocked at each slice's tap (DR-13)
set gate_worst {}
foreach slice $slices {
  set name [get_full_name $slice]
  set enable [get_pins -quiet "$name/u_root_gate.u_icg/ENA"]
  if {[llength $enable] != 1} {
    say "FLAT ERROR no root gate enable in $name"
    close $out
    exit 2
  }
  foreach {kind delay through} [list setup max {} hold min {} wake_setup max $name/wake wake_hold min $name/wake] {
    if {$through eq ""} {
      set path [find_timing_paths -to $enable -path_delay $delay]
    } else {
      set path [find_timing_paths -through [get_pins $through] -to $enable -path_delay $delay]
    }
    if {[llength $path] != 1} {
      say "FLAT ERROR the root gate enable of $name has no $kind path"
      close $out
      exit 2
    }
    set slack [expr {[get_property $path slack]}]
    say [format "FLAT root_gate %s %s_slack_ps %.1f from %s" $name $kind $slack \
      [get_full_name [get_property $path startpoint]]]
    if {$gate_worst eq "" || $slack < $gate_worst} {
      set gate_worst $slack
    }
    if {$slack < 0} {
      set failed 1
    }
  }
}
say [format "FIGURE flat_root_gate_slack_ps_%s %.1f" $corner $gate_worst]

# worst endpoints and paths
set paths $report.paths
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $paths
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $paths
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $paths
report_parasitic_annotation -report_unannotated >> $paths

if {$failed} {
  say "FLAT FAIL $corner"
  close $out
  exit 1
}
say "FLAT PASS $corner"
close $out
exit 0
