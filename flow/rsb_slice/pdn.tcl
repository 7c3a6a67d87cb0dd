# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 and M6 over the whole core, macros included; the M6 straps are the
# block's supply pins, where the top drops its M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the register files' M4 supply pins take vias from the M5 straps that cross them
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid register_files -layers {M4 M5}
