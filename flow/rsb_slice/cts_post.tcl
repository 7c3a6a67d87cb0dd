# the tree is built, so the spare flops are held from here on
source $::env(SLICE_FLOW_DIR)/../spares.tcl
spare_flops_dont_touch

# each register file hangs on the register tree through a clock buffer of its own beside its clock pins,
# driven from the net one level above the leaf nearest to it, so that it is clocked about as the flops are
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc center {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }

# leaves of the root gate's tree: nets that drive flops, reached through clock buffers but not through gates
proc tree_leaves {root} {
  set pending [list $root]
  set leaves {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
        foreach out [[$load getInst] getITerms] { if {[$out isOutputSignal]} { lappend pending [$out getNet] } }
      } elseif {[string match SDFH* $master]} {
        incr flops
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

set register_files {}
foreach {iterm net} $::register_file_clocks { dict lappend register_files [$iterm getInst] $iterm $net }

set hung 0
dict for {macro pins} $register_files {
  set root [lindex $pins 1]
  lassign [center [[lindex $pins 0] getBBox]] x y

  # the nearest leaf, and the net that drives its buffer
  set parent $root
  set distance inf
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [center [[$driver getInst] getBBox]] dx dy
    set far [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$far < $distance} {
      set distance $far
      foreach input [[$driver getInst] getITerms] { if {[$input isInputSignal]} { set parent [$input getNet] } }
    }
  }

  # the buffer stands outside the macro, on the side of its pins
  set clock_pins {}
  foreach {iterm net} $pins {
    $iterm connect $parent
    lappend clock_pins [get_pins -of_objects [get_cells [$macro getName]] -filter "name == [[$iterm getMTerm] getName]"]
  }
  set box [$macro getBBox]
  set outside [expr {[$macro getOrient] eq "MY" ? [$box xMax] + $dbu : [$box xMin] - 2 * $dbu}]
  set name [string map {. _} [regsub {\.u_macro$} [$macro getName] {}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pins \
    -location [list [expr {$outside / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  incr hung
}
detailed_placement
utl::info FLW 971 "$hung register files hung on the register tree"

# port budgets now count from the tree's mean arrival, so the constraints are read again over cleared port delays
set ::clock_tree_built 1
unset_input_delay -clock core_clk [all_inputs -no_clocks]
unset_output_delay -clock core_clk [all_outputs]
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
