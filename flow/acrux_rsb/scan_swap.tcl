# every flop becomes the scan flop of its drive and threshold; DFFHQN and SDFH both store D and drive QN
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 21 "no scan flop SDFHx${drive} in $vt"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    utl::error FLW 22 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# clock gates open in shift
set gates 0
set clock_gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

utl::info FLW 23 "$swapped flops swapped to scan flops, $gates clock gates given scan_en"
