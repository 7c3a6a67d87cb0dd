# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, which the slices' obstructions cut back to the spine and the channels; the M9 straps,
# where the bumps land, are the block's supply pins, so that its abstract shows the chip where to connect
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504

# straps over the whole die; M7 drops onto the slices' M6 pins, and M8 and M9 carry the bumps' current
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 are as wide as the kit allows with the least spacing at that width, a third of each layer for each net
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# vias; V6 and V8 get wider cut pitches, since the default arrays break the kit's via spacing there
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# Over each slice M7 is dense, with a VSS and a VDD strap 0.54 um either side of its vertical centre line. The drop
# analysis takes a slice's current at the middle of each of its M6 supply pins, and with the die's 10.8 um pitch
# that current ran 5 um along the slice's narrow M6 to the nearest strap.
set slice_width [expr {[[[ord::get_db] findMaster rsb_slice] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set centre_offset [expr {round(fmod($slice_width / 2 - 0.54, 2.16) * 1000) / 1000.0}]
define_pdn_grid -macro -name slices -cells {rsb_slice} -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset $centre_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
