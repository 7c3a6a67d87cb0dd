# A trial of the router's crosstalk cure on a scratch copy of the routed top: the design repair with the cure on,
# counted by released net and taken back, since neither the router nor the timer reports the nets it would
# buffer without changing the layout. Writes one line a cured net to TRIAL_OUT.
# libraries of both corners, as the flow loads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build $::env(TRIAL_BUILD)
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${pvt}_nldm_2*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $build/rsb_slice/views/rsb_slice_$corner.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# scratch copy of the released top, its extraction with the couplings, and the flow's constraints
read_db $::env(TRIAL_DB)
read_spef -keep_capacitive_coupling $build/acrux_rsb/final/acrux_rsb.spef
set ::clock_tree_built 1
set ::env(ACRUX_INPUT_HOLD_PAD_PS) 40
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQN*}
set block [ord::get_db_block]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# released nets by driver, and released cells
array set net_of_driver {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set net_of_driver($driver) [$net getName]
    }
  }
}
array set released {}
foreach inst [$block getInsts] {
  set released([$inst getName]) 1
}
puts "CURE released cells [array size released], signal nets [array size net_of_driver], parts [get_signoff_parts]"

# released net of a new buffer, through any new buffers ahead of it
proc released_net {inst} {
  global block released net_of_driver
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    set driver_inst [lindex [split $driver /] 0]
    if {[string first / $driver] < 0 || [info exists released($driver_inst)]} {
      return $net_of_driver($driver)
    }
    set inst [$block findInst $driver_inst]
  }
}

# cells, masters, places, connections and wired nets, to show that the trial is taken back
proc fingerprint {} {
  set text {}
  foreach inst [[ord::get_db_block] getInsts] {
    append text [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        append text [$net getName]
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    append text [expr {[$net getWire] ne "NULL"}]
  }
  return [lindex [exec md5sum << $text] 0]
}
set before [fingerprint]

# trial: the design repair with the crosstalk cure on, taken back
# The final rows are full of fillers, so the repair leaves its cells unlegalized (RSZ-9906); they are counted,
# never placed.
begin_trial
set_signoff_parts -noise_cures 1
repair_design -verbose
array set buffers {}
array set cells {}
set added 0
foreach inst [$block getInsts] {
  if {![info exists released([$inst getName])]} {
    set net [released_net $inst]
    incr buffers($net)
    lappend cells($net) [[$inst getMaster] getName]
    incr added
  }
}
set repaired [fingerprint]
end_trial -undo
puts "CURE trial added $added buffers on [array size buffers] released nets; after undo [llength [$block getInsts]] cells, parts [get_signoff_parts]"
puts "CURE design before [string range $before 0 11], repaired [string range $repaired 0 11], after undo [string range [fingerprint] 0 11]"

# released figures of each cured net: driver, loads, slew, wire and coupled capacitance
set slices [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "rsb_slice"} continue; set inst }]
proc over_slice {net} {
  global slices
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set box [$wire getBBox]
  foreach slice $slices {
    set edge [$slice getBBox]
    if {[$box xMin] < [$edge xMax] && [$box xMax] > [$edge xMin] && [$box yMin] < [$edge yMax] && [$box yMax] > [$edge yMin]} {
      return 1
    }
  }
  return 0
}

set out [open $::env(TRIAL_OUT) w]
puts $out "net\tdriver\tdriver_cell\tbuffers\tbuffer_cells\tloads\tslice_loads\tslice_driven\tbox_over_slice\tload_slew_ps\twire_ff\tcoupled_ff\tlargest_aggressor\taggressor_ff"
foreach name [lsort [array names buffers]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set driver_cell port
  if {[string first / $driver] >= 0} {
    set driver_cell [[[$block findInst [lindex [split $driver /] 0]] getMaster] getName]
  }
  set loads 0
  set slice_loads 0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {[[[$iterm getInst] getMaster] getName] eq "rsb_slice"} {
        incr slice_loads
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
      set slew [expr {max($slew, [get_property [get_ports [$bterm getName]] slew_max])}]
    }
  }
  set slice_driven [string match u_slice* $driver]
  with_output_to_variable text { report_net_couplings -digits 3 [get_nets $name] }
  set wire_ff ""
  set coupled_ff ""
  regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> wire_ff coupled_ff
  set aggressor ""
  set aggressor_ff 0.0
  foreach line [lrange [split $text \n] 1 end] {
    if {[llength $line] == 2 && [string is double [lindex $line 1]] && [lindex $line 1] > $aggressor_ff} {
      lassign $line aggressor aggressor_ff
    }
  }
  puts $out [join [list $name $driver $driver_cell $buffers($name) [join [lsort -unique $cells($name)] ,] $loads \
    $slice_loads $slice_driven [over_slice $net] [format %.1f $slew] $wire_ff $coupled_ff $aggressor $aggressor_ff] \t]
}
close $out
puts "CURE wrote $::env(TRIAL_OUT)"
