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
