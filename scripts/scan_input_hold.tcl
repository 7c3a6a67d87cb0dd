# Hold at each scan input, with the budget's minimum input delay of 0, on the routed top at one corner. A negative
# slack is the minimum input delay that the chip must add at that pin. The functional constraints are read with
# scan_en free, as the flow reads them: with scan_en held at 1, static timing passes no edge through a clock gate
# and leaves the registers behind it untimed. Hold does not depend on the period, so this is the shift mode's hold.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "SCAN ERROR cannot read $path"
    exit 2
  }
  return $path
}

set corner [setting SCAN_CORNER SS]
set views [dict create SS slow TT typical FF fast]
if {![dict exists $views $corner]} {
  puts "SCAN ERROR corner $corner is none of SS, TT, FF"
  exit 2
}
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set top_netlist [need_file [setting SCAN_TOP_NETLIST build/acrux_rsb/final/acrux_rsb.v]]
set top_spef [need_file [setting SCAN_TOP_SPEF build/acrux_rsb/final/acrux_rsb.spef]]
set slice_view [need_file [setting SCAN_SLICE_VIEW build/rsb_slice/views/rsb_slice_[dict get $views $corner].lib]]
set sdc [need_file [setting SCAN_SDC constraints/acrux_rsb.func.sdc]]

# libraries of the corner
foreach vt {LVT RVT SLVT} {
  set libraries [glob -nocomplain $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
  if {![llength $libraries]} {
    puts "SCAN ERROR no $vt library of corner $corner in $kit"
    exit 2
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_liberty [need_file $kit/fakeregfile_128x64.lib]
read_liberty $slice_view

# design and the constraints after the clock tree
read_verilog $top_netlist
link_design acrux_rsb
read_spef $top_spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set worst ""
for {set chain 0} {$chain < 17} {incr chain} {
  set port [get_ports "scan_in\[$chain\]"]
  set path [find_timing_paths -from $port -path_delay min]
  if {[llength $path] != 1} {
    puts "SCAN ERROR scan_in\[$chain\] has no hold path"
    exit 2
  }
  set slack [get_property $path slack]
  puts [format "SCAN %s scan_in\[%d\] hold slack %.1f ps to %s" $corner $chain $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "FIGURE scan_in_hold_slack_ps_%s %.1f" $corner $worst]
puts [format "FIGURE scan_in_min_input_delay_ps_%s %.1f" $corner [expr {$worst < 0 ? -$worst : 0.0}]]
exit 0
