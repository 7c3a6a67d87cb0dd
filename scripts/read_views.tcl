# a fault ends the session with an error, and the caller fails a session that prints no READ line

set cell $::env(VIEW_CELL)
set views $::env(VIEW_DIR)

proc names {objects} {
  lsort [lmap object $objects { get_name $object }]
}

# abstract, with the placer
if {$::env(VIEW_STEP) eq "abstract"} {
  read_lef $::env(VIEW_TECH_LEF)
  read_lef $views/$cell.lef
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "$cell.lef holds no macro $cell"
  }
  if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    error "$cell in $cell.lef is [$master getType] of [$master getWidth] x [$master getHeight] dbu, not a block with an area"
  }
  set signals {}
  set supplies {}
  foreach terminal [$master getMTerms] {
    set shapes 0
    foreach pin [$terminal getMPins] {
      incr shapes [llength [$pin getGeometry]]
    }
    if {$shapes == 0} {
      error "pin [$terminal getName] of $cell has no shape"
    }
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supplies [$terminal getName]
    } else {
      lappend signals [$terminal getName]
    }
  }
  if {![llength $signals] || ![llength $supplies]} {
    error "$cell has [llength $signals] signal and [llength $supplies] supply pins"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "READ abstract %s: block %.3f x %.3f um, %d signal pins, supply pins %s" $cell \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
    [llength $signals] [lsort $supplies]]
  exit 0
}

# timing views of one corner and one mode, with static timing
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $views/$cell.v
link_design $cell
set ports [names [get_ports *]]

# the timing model is read after the link, so that the netlist's module stays the design
set model ${cell}_$::env(VIEW_NAME)
read_liberty $views/$model.lib
set model_cell [get_lib_cells -quiet $model/$cell]
if {![llength $model_cell]} {
  error "$model.lib holds no cell $cell"
}
set arcs [llength [get_timing_edges -of_objects $model_cell]]
if {[names [get_lib_pins -of_objects $model_cell]] ne $ports} {
  error "the pins of $cell in $model.lib differ from the ports of $cell.v"
}
if {$arcs == 0} {
  error "$cell in $model.lib has no timing arc"
}

# parasitics; a driver may stay without parasitics only where its net has no load
read_spef $views/$cell.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers 0
set bare {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Found *" $line]} continue
  incr drivers
  set driver [get_pins -quiet $line]
  if {![llength $driver]} {
    set driver [get_ports -quiet $line]
  }
  if {![llength $driver]} {
    error "unparsed line of the parasitic annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $line
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $drivers} {
  error "unparsed parasitic annotation report: $annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
  error "$cell.spef leaves drivers partly unannotated: $annotation"
}
if {[llength $bare]} {
  error "$cell.spef leaves [llength $bare] loaded nets without parasitics, [lindex $bare 0] first"
}
set nets [llength [get_nets -hierarchical *]]

# constraints of the mode, then the worst slack as a sign of a complete read; the caller fails a warning
# between the two SDC lines, such as a name that matches nothing
puts "SDC start"
read_sdc $views/$cell.$::env(VIEW_MODE).sdc
puts "SDC end"
set scale [sta::unit_scale time]
puts [format "READ timing %s %s %s: %s %d pins, %d arcs; %s %d instances; %s %d nets, %d loaded unannotated;\
  %s setup %.1f ps, hold %.1f ps" $cell $::env(VIEW_CORNER) $::env(VIEW_MODE) $model.lib [llength $ports] $arcs \
  $cell.v [llength [get_cells -hierarchical *]] $cell.spef $nets [llength $bare] $cell.$::env(VIEW_MODE).sdc \
  [expr {[sta::worst_slack_cmd max] / $scale}] [expr {[sta::worst_slack_cmd min] / $scale}]]
