source [file join [file dirname [info script]] load.tcl]
read_design $build/3_scan.odb
file mkdir $build/reports
estimate_parasitics -placement

# TIMING
# Setup is read at the slow corner and hold at the fast one, the worst cases of this kit.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $build/reports/setup_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build/reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical.rpt
check_setup -verbose > $build/reports/check_setup.rpt

# AREA
# Utilization counts standard cells, SRAMs and partition outlines against the core.
report_design_area
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "placed: %d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# CONGESTION
# Global routing here only estimates congestion. Metal2 to Metal5 carry signals, with the layer adjustments that
# the detailed router will later need.
routing_resources
global_route -allow_congestion -congestion_iterations 5 -guide_file $build/reports/route.guide \
  -congestion_report_file $build/reports/congestion.rpt -verbose

# PICTURE
write_def $build/3_place.def
exec $::env(PYTHON_EXE) flow/rpk_top/layout_image.py $build/3_place.def $build/reports/rpk_top_placed.png \
  $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_views/lef/$sram_master.lef \
  $channel_views/rpk_channel.lef
