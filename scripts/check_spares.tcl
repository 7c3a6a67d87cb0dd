# the spare modules of a routed level held to the plan, as the floorplan check holds the placed slice: reads the
# kit's LEFs, SPARES_LEFS and SPARES_DEF; spares named in the file SPARES_USED, which a metal-only change put to
# use, are left out. Exits 1 on a fault and 2 on an input it cannot read.
foreach name {SPARES_DEF SPARE_PREFIX SPARE_CELLS SPARE_TIE_HIGH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SPARES ERROR $name is not set"
    exit 2
  }
}
set directory [file dirname [info script]]
source $directory/../flow/rsb_slice/lefs.tcl
foreach lef [expr {[info exists ::env(SPARES_LEFS)] ? $::env(SPARES_LEFS) : ""}] {
  read_lef $lef
}
if {![file readable $::env(SPARES_DEF)]} {
  puts "SPARES ERROR cannot read $::env(SPARES_DEF)"
  exit 2
}
read_def $::env(SPARES_DEF)
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set channel [open $::env(SPARES_USED)]
  set used [split [string trim [read $channel]] \n]
  close $channel
}
source $directory/spares_check.tcl
set faults [spare_faults [ord::get_db_block] $used counts]
foreach text $faults {
  puts "SPARES FAULT $text"
}
puts "SPARES $::env(SPARES_DEF): [dict get $counts modules] modules, [dict get $counts cells] cells,\
  [dict get $counts used] used, [llength $faults] faults"
puts "FIGURE spare_faults [llength $faults]"
exit [expr {[llength $faults] ? 1 : 0}]
