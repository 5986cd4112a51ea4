source [file join [file dirname [info script]] common.tcl]

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints

# FILL
# Plain fill cells only, because the kit's decap cells break its rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies 1
check_macros

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_slack_summary final

# REPORTS
report_checks -scenes slow_1p08V_125C -path_delay max -group_path_count 30 -format end > $build/reports/final_setup_endpoints.rpt
report_checks -scenes slow_1p08V_125C -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build/reports/final_setup_paths.rpt
report_checks -scenes fast_1p32V_m40C -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build/reports/final_hold_paths.rpt
report_checks -scenes slow_1p08V_125C -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build/reports/final_hold_paths_slow.rpt
report_clock_latency -clock clk > $build/reports/final_clock_latency.rpt
report_design_area
check_antennas -report_file $build/reports/final_antennas.rpt
