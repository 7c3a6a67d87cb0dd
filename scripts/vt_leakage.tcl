# leakage of each level's own cells by threshold voltage, at the corner of the Liberty given, for one copy of the
# slice and the top; cells of no threshold class (the register files) are counted apart
foreach lib $::env(LEAKAGE_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(LEAKAGE_NETLISTS) {
  read_verilog $netlist
}
link_design acrux_rsb

array set scene_keys {}
set scene [sta::parse_scene scene_keys]

set classes {SLVT LVT RVT other spares}
foreach level {top slice} {
  foreach class $classes {
    set count($level,$class) 0
    set leakage($level,$class) 0.0
  }
}

# the slice is counted once, from its first copy
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name [get_full_name $cell]
  set level top
  if {[regexp {^u_slice([0-9]+)/} $name -> copy]} {
    if {$copy != 0} continue
    set level slice
  }
  set master [get_property $cell ref_name]
  set class other
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    set class [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  incr count($level,$class)
  set cell_leakage [lindex [sta::instance_power $cell $scene] 2]
  set leakage($level,$class) [expr {$leakage($level,$class) + $cell_leakage}]
  # spare cells, which are RVT, counted apart as well
  if {[regexp "(^|/)$::env(SPARE_PREFIX)\\d+_" $name]} {
    incr count($level,spares)
    set leakage($level,spares) [expr {$leakage($level,spares) + $cell_leakage}]
  }
}

if {$count(slice,RVT) + $count(slice,LVT) + $count(slice,SLVT) == 0} {
  puts "LEAKAGE ERROR no slice cells were found"
  exit 2
}
foreach level {slice top} {
  foreach class $classes {
    puts [format "LEAKAGE %s %s cells %d leakage_uw %.2f" $level $class $count($level,$class) [expr {$leakage($level,$class) * 1e6}]]
  }
}
