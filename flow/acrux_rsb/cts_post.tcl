# the tree is built, so the spare flops are held from here on
source $::env(FLOW_DIR)/../spares.tcl
spare_flops_dont_touch

source $::env(FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]

# trunk, tap and delay cells
set trunk_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx6f_ASAP7_75t_L
set delay_cell BUFx4f_ASAP7_75t_L

# a net never takes its cell's name, which a netlist reader would take as declared twice
proc place_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu_at $x] [dbu_at $y]
  $inst setPlacementStatus PLACED
  return $output
}

# trunk along the middle of the spine, from the clock pin on the west edge to one buffer at each slice column;
# each column buffer drives the taps of the north and the south slice, beside their clock pins
lassign [spine_band] spine_low spine_high
set middle [expr {($spine_low + $spine_high) / 2}]
set port [[$block findBTerm core_clk] getNet]
set net [place_buffer clock_trunk_root $trunk_cell 1.0 $middle $port]
set taps {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[[$block findInst u_slice$column] findITerm core_clk] getAvgXY] found pin_x pin_y
  set pin_x [um $pin_x]
  set net [place_buffer clock_trunk_$column $trunk_cell $pin_x $middle $net]
  foreach index [list $column [expr {$column + 4}]] {
    set y [expr {$index < 4 ? $spine_high - 2 * [row_height] : $spine_low + [row_height]}]
    set tap [place_buffer clock_tap_$index $tap_cell $pin_x $y $net]
    foreach iterm [dict get $::trunk_sinks $index] {
      $iterm connect $tap
    }

    # the wake flop stands beside its tap and the slice's wake pin, so that its clock and its output stay short
    set wake [[lindex [dict get $::trunk_sinks $index] 1] getInst]
    $wake setLocation [dbu_at [expr {$pin_x - 3.0}]] [dbu_at $y]
    dict set taps $index clock_tap_$index
  }
}
detailed_placement

# balance: the top's registers should see the clock when the slices' own registers do, at the tap's arrival plus
# the slice's insertion delay, taken as the mean of the shortest and longest clock paths in its slow view
proc liberty_values {file type} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp "timing_type : $type;\\s*cell_rise\[^\{\]*\{\\s*values\\(\"(\[^\"\]*)\"" $text -> values]} {
    utl::error FLW 53 "no $type in $file"
  }
  split $values ,
}
set ::insertion [expr {([lindex [liberty_values $::env(ACRUX_SLICE_LIB) min_clock_tree_path] 1] \
  + [lindex [liberty_values $::env(ACRUX_SLICE_LIB) max_clock_tree_path] 1]) / 2.0}]

set_propagated_clock [all_clocks]
set ::register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_slice* $name] && ![string match *wake_q* $name]} {
    lappend ::register_pins $pin
  }
}

proc register_arrival {} {
  set sum 0.0
  foreach pin $::register_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $::register_pins]}
}

proc slice_offset {index} {
  expr {[register_arrival] - [get_property [get_pins u_slice$index/core_clk] arrival_max_rise] - $::insertion}
}

# the register tree is delayed at its root while a slice would be clocked after the top's registers, and each
# tap then gets delay buffers ahead of it until its slice is within one buffer of the registers
set tree_root ""
foreach iterm [$port getITerms] {
  if {[[$iterm getInst] getName] ne "clock_trunk_root" && [$iterm isInputSignal]} {
    set tree_root $iterm
  }
}
set step 0
estimate_parasitics -placement
while {[tcl::mathfunc::min {*}[lmap index [dict keys $taps] { slice_offset $index }]] < -10 && $step < 12} {
  set root_inst [$tree_root getInst]
  set box [$root_inst getBBox]
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$root_inst getName]/[[$tree_root getMTerm] getName]] \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name clock_tree_delay_$step -net_name clock_tree_delay_${step}_net
  set tree_root [[[$tree_root getNet] getFirstOutput] getInst]
  set tree_root [$tree_root findITerm A]
  incr step
  estimate_parasitics -placement
}
utl::info FLW 54 "register tree delayed by $step buffers"

# insert_buffer may add a number to a name, so each new buffer is found as the driver of the one after it
dict for {index tap} $taps {
  set head [$block findInst $tap]
  set count 0
  while {[slice_offset $index] > 15 && $count < 24} {
    set box [$head getBBox]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$head getName]/A] \
      -location [list [um [$box xMin]] [um [$box yMin]]] \
      -buffer_name clock_tap_${index}_delay_$count -net_name clock_tap_${index}_delay_${count}_net
    set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
    incr count
    estimate_parasitics -placement
  }
  utl::info FLW 55 [format "u_slice%d: %d delay buffers, registers %.1f ps after its own" $index $count [slice_offset $index]]
}
detailed_placement
utl::info FLW 56 [format "mean register arrival %.1f ps, slice insertion %.1f ps" [register_arrival] $::insertion]

# port budgets now count from the tree's mean arrival, so the constraints are read again over cleared port delays
set ::clock_tree_built 1
foreach clock {core_clk hclk} {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(ACRUX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
