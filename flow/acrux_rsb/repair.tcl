# the stock repair after placement skips the list of cells kept out, which the other stages apply
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# Timing repair may take out the buffer that the flow put behind a port, and sign-off wants one at every port. Each
# port net that has its buffer is held, and an input that has lost it, or never had one, gets a new one.
proc is_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set restored 0
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    $net setDoNotTouch 1
    incr held
    continue
  }
  if {[$bterm getIoType] ne "INPUT" || [llength $iterms] == 0} {
    utl::warn FLW 57 "port [$bterm getName] has no buffer of its own"
    continue
  }
  set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  $net setDoNotTouch 1
  incr restored
}
utl::info FLW 58 "port buffers: $held held, $restored restored"
