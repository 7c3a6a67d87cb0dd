# the register files leave the clock net while the tree is built, so that the tree builder puts them on no
# macro tree of their own clocked far from the flops; they are hung on the register tree afterwards
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::register_file_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# clock wires are priced as M5, where the tree's trunks run
set_wire_rc -clock -layer M5

# Leaf clock gates with six registers or more are one size up. The tree builder puts a buffer behind a gate of
# the smallest size from six sinks on, and that buffer only repeats the gate's output over a few microns.
set gate_cell ICGx1_ASAP7_75t_L
set stronger_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $gate_cell} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$sinks >= 6} {
    $inst swapMaster $stronger_gate
    incr resized
  }
}
detailed_placement
utl::info FLW 60 "$resized leaf clock gates resized for six registers or more"
