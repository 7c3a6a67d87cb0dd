# Spare modules as the design specification's section Spare cells plans them: in each module a TIELO and a TIEHI
# cell and the gates and flops of SPARE_CELLS; every input of a spare on its own module's tie net (the pins of
# SPARE_TIE_HIGH on the high one), every output open, and nothing else on the tie nets. A spare that a metal fix
# has put to use is named in the list of used spares and is then left out. Returns the faults; fills the counts.
proc spare_faults {block used countsVar} {
  upvar $countsVar counts
  set prefix $::env(SPARE_PREFIX)
  set faults {}
  set expected {}
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] master number
    dict set expected $master $number
  }
  set modules {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${prefix}(\\d+)_" $name -> module]} continue
    dict lappend modules $module $inst
  }
  set counts [dict create modules [dict size $modules] cells 0 used 0]
  dict for {module insts} $modules {
    set low "$prefix${module}_low"
    set high "$prefix${module}_high"
    set found {}
    foreach inst $insts {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      dict incr counts cells
      dict incr found $master
      if {$name in [list "$prefix${module}_tie_low" "$prefix${module}_tie_high"]} {
        set tie [expr {[string match *_tie_low $name] ? $low : $high}]
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getName] ne $tie} {
          lappend faults "$name does not drive the net $tie"
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [[$iterm getInst] getName]
          if {$iterm ne $output && ![string match "$prefix${module}_*" $load]} {
            lappend faults "$name drives $load/[[$iterm getMTerm] getName], outside its module"
          }
        }
        continue
      }
      if {$name in $used} {
        dict incr counts used
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin "$name/[$mterm getName]"
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$net ne "NULL"} { lappend faults "$pin drives [$net getName]; a spare's output stays open" }
          continue
        }
        set tie [expr {"$master/[$mterm getName]" in $::env(SPARE_TIE_HIGH) ? $high : $low}]
        if {$net eq "NULL"} {
          lappend faults "$pin is untied"
        } elseif {[$net getName] ne $tie} {
          lappend faults "$pin is on [$net getName], not on $tie"
        }
      }
    }
    dict set expected TIELOx1_ASAP7_75t_R 1
    dict set expected TIEHIx1_ASAP7_75t_R 1
    dict for {master number} $expected {
      set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
      if {$have != $number} { lappend faults "module $prefix$module has $have $master, not $number" }
    }
  }
  if {![dict size $modules]} { lappend faults "no spare module found" }
  return $faults
}
