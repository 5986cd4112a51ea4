source [file join [file dirname [info script]] common.tcl]

read_db $build/2_2_scan_replace.odb
read_constraints 1

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal1 rails under the rows, and TopMetal1 straps that are the supply pins, which the top joins from
# TopMetal2. No ring: the parent grid feeds the straps along their length.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
pdngen

check_supplies
check_macros

write_db $build/2_3_pdn.odb
