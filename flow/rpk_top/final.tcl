source [file join [file dirname [info script]] load.tcl]
read_design $build/5_4_repair.odb
set ::clock_tree_built 1
read_sdc constraints/rpk_top.sdc
set block [ord::get_db_block]

# FILL
# Plain fill cells only, because the kit's decap cells break its rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# EXTRACTION AND REPORTS
# Figures for the run records; sign-off extracts and times the layout on its own.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_timing_summary final
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build/reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
check_antennas -report_file $build/reports/final_antennas.rpt
report_design_area
