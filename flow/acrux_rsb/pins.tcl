source $::env(FLOW_DIR)/geometry.tcl

proc ports {args} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  set found {}
  foreach pattern $args {
    set matches [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {![llength $matches]} {
      utl::error FLW 4 "no port matches $pattern"
    }
    lappend found {*}$matches
  }
  return $found
}

# one pin every step along an edge, from start; west and east edges take a horizontal layer, north a vertical one
proc place_side {names side layer start step} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach name $names {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list [um [$die xMax]] $position] }
      north { set location [list $position [um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

lassign [spine_band] spine_low spine_high
set middle [expr {($spine_low + $spine_high) / 2}]
set tech [[ord::get_db] getTech]
set horizontal_step [expr {2 * [um [[$tech findLayer M4] getPitch]]}]
set vertical_step [um [[$tech findLayer M5] getPitch]]

# west: core_clk at the spine's middle, nack lanes 0 and 1 above it, the core reset, lane 2 and the window lanes below
place_pin -pin_name core_clk -layer M4 -location [list 0 $middle] -force_to_die_boundary
set above [ports nack0_valid nack0_ready nack0_data* nack1_valid nack1_ready nack1_data*]
set below [ports core_rst_n nack2_valid nack2_ready nack2_data* wupd0_valid wupd0_ready wupd0_data* wupd1_valid wupd1_ready wupd1_data*]
place_side $above west M4 [expr {$middle + $horizontal_step}] $horizontal_step
place_side [lreverse $below] west M4 [expr {$middle - [llength $below] * $horizontal_step}] $horizontal_step

# east: fetch ports centred on the spine
set fetch [ports fetch0_valid fetch0_ready fetch0_data* fetch1_valid fetch1_ready fetch1_data* fetch2_valid fetch2_ready fetch2_data*]
place_side $fetch east M4 [expr {$middle - [llength $fetch] * $horizontal_step / 2}] $horizontal_step

# north: the bus, its clock and reset and the test pins, centred over the channel between u_slice1 and u_slice2
set columns [slice_columns]
set channel_middle [expr {([lindex $columns 1] + [um [[slice_master] getWidth]] + [lindex $columns 2]) / 2}]
set north [ports ahb_h* hclk hresetn scan_en test_mode scan_in* scan_out*]
place_side $north north M5 [expr {$channel_middle - [llength $north] * $vertical_step / 2}] $vertical_step

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  utl::error FLW 5 "ports without a pin: $unplaced"
}
