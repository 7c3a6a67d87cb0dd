source $::env(FLOW_DIR)/geometry.tcl

# The slices' clock pins and the slice ports' wake flops leave the clock net while the tree builder builds the
# register tree. The trunk along the spine takes them back after the tree, one tap to a slice, so that each wake
# flop is clocked at its slice's clock pin and the slice's root gate gets the whole period for its enable.

# the wake flop's name ends in a suffix that follows its reset style in synthesis
set block [ord::get_db_block]
set wake_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_port(\d+)\.wake_q\$} [$inst getName] -> index]} {
    dict set wake_flops $index $inst
  }
}
set ::trunk_sinks {}
foreach name [slice_instances] {
  regexp {u_slice(\d+)$} $name -> index
  if {![dict exists $wake_flops $index]} {
    utl::error FLW 51 "no wake flop in u_port$index"
  }
  set wake [dict get $wake_flops $index]
  set pins [list [[$block findInst $name] findITerm core_clk] [$wake findITerm CLK]]
  foreach iterm $pins {
    $iterm disconnect
  }
  dict set ::trunk_sinks $index $pins
}
utl::info FLW 52 "[dict size $::trunk_sinks] slices and their wake flops kept for the trunk"

# clock wires are priced as M5, where the trunks run
set_wire_rc -clock -layer M5

# the register block's region has held its registers through placement; the buffers of the tree and of the
# repairs join no group, and would break the region where they land in it, so the region goes before the tree
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
