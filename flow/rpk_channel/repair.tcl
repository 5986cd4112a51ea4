source [file join [file dirname [info script]] common.tcl]

read_db $build/3_5_place_dp.odb
read_constraints
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every port gets a buffer of its own, so the partition's pins see one known cell at every copy. The test
# controls are constant in both modes, and the resizer leaves constant nets alone. Their case analysis is
# lifted while ports are buffered and nets are repaired, because the scan enable reaches every flop and needs
# its tree.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max

# SETUP REPAIR
# Hold is left for the stage after the clock tree, since the clocks are ideal until then.
repair_timing -setup -repair_tns 100
report_worst_slack -max

# LEGALIZATION
detailed_placement
global_connect
check_placement -verbose
check_supplies 1
check_macros
check_constraints 0

write_db $build/3_6_place_repair.odb
