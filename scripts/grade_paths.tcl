# Setup or hold of one level at one corner, with each failing endpoint classed by the names on its worst path.
# GRADE_VIEW is slice, top (with the slice's Liberty view) or flat (both netlists). Exits 2 on anything it cannot
# read.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "GRADE ERROR $name is not set"
    exit 2
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "GRADE ERROR cannot read $path"
    exit 2
  }
  return $path
}

set view [setting GRADE_VIEW]
set corner [setting GRADE_CORNER]
set check [setting GRADE_CHECK setup]
set report [setting GRADE_REPORT]
set delay [dict get {setup max hold min} $check]

# libraries
foreach library [setting GRADE_LIBS] {
  read_liberty [need_file $library]
}

# design and parasitics
switch $view {
  slice {
    read_verilog [need_file [setting GRADE_SLICE_NETLIST]]
    link_design rsb_slice
    read_spef [need_file [setting GRADE_SLICE_SPEF]]
  }
  top {
    read_liberty [need_file [setting GRADE_SLICE_VIEW]]
    read_verilog [need_file [setting GRADE_TOP_NETLIST]]
    link_design acrux_rsb
    read_spef [need_file [setting GRADE_TOP_SPEF]]
  }
  flat {
    read_verilog [need_file [setting GRADE_SLICE_NETLIST]]
    read_verilog [need_file [setting GRADE_TOP_NETLIST]]
    link_design acrux_rsb
    read_spef [need_file [setting GRADE_TOP_SPEF]]
    set slice_spef [need_file [setting GRADE_SLICE_SPEF]]
    foreach slice [get_cells -filter "ref_name == rsb_slice" *] {
      read_spef -path [get_full_name $slice] $slice_spef
    }
  }
  default {
    puts "GRADE ERROR GRADE_VIEW is $view, not slice, top or flat"
    exit 2
  }
}
sta::set_thread_count [setting GRADE_THREADS 2]

# constraints, as after the clock tree
set ::clock_tree_built 1
read_sdc [need_file [setting GRADE_SDC]]
set_propagated_clock [all_clocks]

set out [open $report w]
proc say {line} {
  upvar #0 out out
  puts $line
  puts $out $line
}

# totals
set tag ${view}_$corner
say [format "FIGURE grade_setup_wns_ps_%s %.1f" $tag [sta::time_sta_ui [sta::worst_slack_cmd max]]]
say [format "FIGURE grade_setup_tns_ps_%s %.1f" $tag [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say [format "FIGURE grade_hold_worst_ps_%s %.1f" $tag [sta::time_sta_ui [sta::worst_slack_cmd min]]]
say [format "FIGURE grade_hold_tns_ps_%s %.1f" $tag [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# classes by function: name, start pattern, end pattern; the first match wins, and GRADE_CLASSES can name a
# file of other rules in the same form
set classes {
  {scan_enable {(^|/)scan_en$} .*}
  {scan_chain_ports {^scan_in} .*}
  {scan_chain_ports .* {^scan_out}}
  {clock_gate_enable .* {/ENA$}}
  {s2_bitmap_write .* {u_bitmap\.u_bank[0-9]\.u_macro/w(data|mask|en)_in}}
  {s2_outcome {u_pipe\.s2_|u_state\.u_ram|u_bitmap\.u_bank} {u_pipe\.}}
  {enqueue_stale_marks .* {u_node_table\.}}
  {dequeue_check_fetch_buffer {u_dequeue\.} {u_fetch_buffer\.}}
  {dequeue_check .* {u_dequeue\.}}
  {scheduler_head_read .* {u_scheduler\.|u_queues\.u_entry[0-9]\.u_macro/r(addr|en)_in}}
  {free_list {u_free_list\.} {u_free_list\.}}
  {slice_nack_lane .* {u_nack_lane\.}}
  {nack_lane_input {^nack[0-9]_(valid|data)} .*}
  {window_lane_input {^wupd[0-9]_(valid|data)} .*}
  {lane_ready_output .* {^(nack|wupd)[0-9]_ready$}}
  {slice_ready_into_port_fifo {^u_slice[0-9]/} {^u_port[0-9]\.}}
  {top_into_slice {^u_port[0-9]\.|^u_ingress\.} {^u_slice[0-9]/}}
  {fetch_merge_to_east_ports {u_fetch_merge\.|^u_slice[0-9]/|^fetch[0-9]_ready} {u_fetch_merge\.|^fetch[0-9]_}}
  {crossing_and_reset {u_regs\.|u_reset\.|core_rst_n|hresetn|ahb_} .*}
  {crossing_and_reset .* {u_regs\.|u_reset\.|ahb_}}
  {ingress_steering_credits {^u_ingress\.} {^u_ingress\.|^u_port[0-9]\.}}
  {port_fifo {^u_port[0-9]\.} {^u_port[0-9]\.}}
  {slice_ports {^(nack_|wupd_|fetch_|cfg_|rst_n|wake)} .*}
  {slice_ports .* {^(nack_ready|wupd_ready|fetch_|evt_|init_done)}}
}
if {[info exists ::env(GRADE_CLASSES)] && $::env(GRADE_CLASSES) ne ""} {
  set classes {}
  foreach line [split [read [open [need_file $::env(GRADE_CLASSES)]]] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    lappend classes $line
  }
}
lappend classes {other .* .*}

# endpoints up to GRADE_SLACK_MAX_PS are listed and classed, so that a class close to failing shows too
set slack_max [setting GRADE_SLACK_MAX_PS 0]
set listed [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max]

set worst {}
set count {}
set near {}
set total {}
set failing 0
set listing [open $report.endpoints w]
foreach path $listed {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set slack [get_property $path slack]
  foreach rule $classes {
    lassign $rule name start_pattern end_pattern
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      break
    }
  }
  puts $listing [format "%s\t%.1f\t%s\t%s" $name $slack $start $end]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack $start_pin $end_pin]
  }
  dict incr near $name
  dict incr count $name 0
  if {![dict exists $total $name]} {
    dict set total $name 0.0
  }
  if {$slack < 0} {
    incr failing
    dict incr count $name
    dict set total $name [expr {[dict get $total $name] + $slack}]
  }
}
close $listing
say [format "FIGURE grade_%s_failing_endpoints_%s %d" $check $tag $failing]

# classes, worst first, and the worst path of each; a new search frees the path ends found above, so only their
# pins are kept
set paths [open $report.paths w]
set ranked [lsort -real -index 1 [lmap name [dict keys $worst] { list $name [lindex [dict get $worst $name] 0] }]]
foreach item $ranked {
  set name [lindex $item 0]
  lassign [dict get $worst $name] slack start end
  say [format "GRADE class %-28s failing %6d  worst %8.1f ps  total %10.1f ps  within %s ps %6d" \
    $name [dict get $count $name] $slack [dict get $total $name] $slack_max [dict get $near $name]]
  set from [expr {[llength [get_ports -quiet [get_full_name $start]]] ? \
    [list -from [get_ports [get_full_name $start]]] : \
    [list -from [get_cells -of_objects $start] -through $start]}]
  puts $paths "GRADE path $name"
  with_output_to_variable text [list report_checks -path_delay $delay {*}$from -to $end \
    -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 1]
  puts $paths $text
}
close $paths

# clock arrival at the core_clk registers, midway between early and late; macros and hardened blocks are counted
# apart
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set skip [setting GRADE_CLOCK_SKIP {^$}]
set registers {}
set macros {}
set skipped {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macros [list $name [arrival $pin]]
  } elseif {[regexp -- $skip $name]} {
    lappend skipped [list $name [arrival $pin]]
  } else {
    lappend registers [list $name [arrival $pin]]
  }
}
foreach {group times} [list registers $registers macros $macros skipped $skipped] {
  if {![llength $times]} continue
  set times [lsort -real -index 1 $times]
  set first [lindex $times 0]
  set last [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 1 }]] / [llength $times]}]
  say [format "GRADE clock %s core_clk %-9s %6d pins  insertion %6.1f to %6.1f ps  mean %6.1f ps  skew %6.1f ps" \
    $tag $group [llength $times] [lindex $first 1] [lindex $last 1] $mean [expr {[lindex $last 1] - [lindex $first 1]}]]
  say "GRADE clock $tag core_clk $group earliest [lindex $first 0], latest [lindex $last 0]"
}
close $out
exit 0
