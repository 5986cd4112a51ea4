source [file join [file dirname [info script]] common.tcl]

read_db $build/3_4_scan_stitch.odb
read_constraints

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 1
check_macros

write_db $build/3_5_place_dp.odb
