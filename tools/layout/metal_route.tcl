# routing and wiring checks of a metal-only change (eco/metal.tcl), in the router's own commands

# The session holds no libraries, so the route runs without timing. Antennas are cured by metal bridges alone,
# because a metal-only change adds no cell.
proc metal_detailed_route {report} {
  detailed_route -no_timing -bridge_antennas -output_drc $report -verbose 1
}

# opens, dead ends and rings by metal alone; the held nets are special and are not counted
proc metal_wiring_faults {} {
  check_wiring -verbose
}

# violations of the route's report that name one of the nets; the held nets' own, such as supply straps that
# end on the die's edge, are not the change's
proc metal_violations {report nets} {
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source] && [string range $source 4 end] in $nets} {
          incr count
          break
        }
      }
    }
  }
  close $channel
  return $count
}

# violations of the whole design, without routing
proc metal_check {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}
