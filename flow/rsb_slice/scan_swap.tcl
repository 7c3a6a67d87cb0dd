# scan flops: each DFFHQN becomes the SDFH of its drive and threshold, since both store D and drive QN;
# scan inputs stay open until the chains are stitched after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { utl::error FLW 921 "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} { utl::error FLW 922 "no scan flop SDFHx${drive} in ${vt}" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# no plain flop may stay behind
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    utl::error FLW 923 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# clock gates take scan_en on their test enable, so that shift reaches every flop
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

# tie cells that fed only the test enables
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] { set net [$iterm getNet]; $iterm disconnect; if {$net ne "NULL" && [llength [$net getITerms]] == 0 && ![$net isSpecial]} { odb::dbNet_destroy $net } }
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 924 "$swapped flops swapped to scan flops, $gates clock gates moved to scan_en"
