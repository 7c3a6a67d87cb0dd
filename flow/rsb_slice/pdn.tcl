# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap pitch: six pairs of straps to each facing pair of macros with its gap, placed so that every strap
# stays clear of the macros' pin edges, where V4 stacks on the M4 supply pins would crowd the signal pins. With
# five pairs, the first slice with spare cells dropped 0.303% on VSS at the scheduler against a share of 0.3%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
lassign $macros west east next
set pair_start [expr {([[$west getBBox] xMin] - [$core xMin]) / double($dbu)}]
set pair_width [expr {([[$next getBBox] xMin] - [[$west getBBox] xMin]) / double($dbu)}]
set pin_edges [list [expr {([[$west getBBox] xMax] - [$core xMin]) / double($dbu)}] [expr {([[$east getBBox] xMin] - [$core xMin]) / double($dbu)}]]
set strap_width 0.12
set strap_spacing 0.072
set pair_span [expr {2 * $strap_width + $strap_spacing}]
set pairs 6
set pitch [expr {$pair_width / $pairs}]
set best_offset 0
set best_clearance -1
for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + 0.048}]} {
  set clearance inf
  for {set strap 0} {$strap < $pairs} {incr strap} {
    set left [expr {$pair_start + $offset + $strap * $pitch}]
    foreach edge $pin_edges {
      set clearance [expr {min($clearance, abs($edge - $left), abs($edge - $left - $pair_span))}]
    }
  }
  if {$clearance > $best_clearance} { set best_clearance $clearance; set best_offset $offset }
}
utl::info FLW 981 [format "M5 straps every %.3f um from %.3f um, %.2f um clear of the macro pin edges" $pitch $best_offset $best_clearance]

# cell rails on M1 and M2, straps on M5 and M6 over the whole core, macros included; the M6 straps are the
# block's supply pins, where the top drops its M7 straps. M6 stays at 5.4 um: at 2.7 um the router left
# spacing faults at the macros' pin edges, where pin wires climb to M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $best_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files: four pairs of M5 straps centred on each macro in place of the one core strap pair that
# crossed it, each strap with a via on every M4 supply pin and on every M6 strap. The whole 4.5 mW of a macro
# in the power virus otherwise runs through one strap and its 44 vias. The outer straps stay 1.5 um inside
# both edges, clear of the pin edge in either orientation
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_pairs 4
set macro_pitch 1.683
set macro_offset [expr {($macro_width - ($macro_pairs - 1) * $macro_pitch - $pair_span) / 2}]
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid register_files -layer M5 -width $strap_width -spacing $strap_spacing -pitch $macro_pitch \
  -offset $macro_offset -number_of_straps $macro_pairs
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
