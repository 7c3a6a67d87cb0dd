# estimate: wire parasitics of one placed level from its DEF, written as SPEF
# report: power of both levels linked flat, with each level's parasitics and each run's activity
if {$::env(POWER_STEP) eq "estimate"} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
  }
  read_def $::env(POWER_DEF)
  source $::env(POWER_RC)
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
  exit 0
}

foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design acrux_rsb

# clocks, drivers and loads of the functional constraints; the port budgets need the sign-off helper, which
# power does not use, so a line that fails here is only reported
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  puts "constraints read in part: $message"
  if {![llength [all_clocks]]} {
    error "no clock defined"
  }
}

if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
foreach slice [get_cells -filter "ref_name == rsb_slice" *] {
  read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
}

set report [open $::env(POWER_REPORT) w]
foreach run $::env(POWER_RUNS) vcd $::env(POWER_VCDS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd

  # pins that the run annotated, out of those that power counts
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    error "unreadable activity annotation: $annotation"
  }
  sta::redirect_string_begin
  report_power -digits 6
  set power [sta::redirect_string_end]
  puts $report "RUN $run"
  puts $report "ANNOTATED $annotated OF [expr {$annotated + $missing}]"
  puts $report $power
}
close $report
