source [file join [file dirname [info script]] common.tcl]

read_db $build/3_6_place_repair.odb
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set summary [open $build/reports/place_summary.txt w]

# SLACK BY CORNER
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-28s %8.3f ns" "setup_wns_$corner" [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
  puts $summary [format "%-28s %8.3f ns" "setup_tns_$corner" [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $summary [format "%-28s %8.3f ns" "hold_wns_$corner" [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

# WORST PATHS
report_checks -scenes slow_1p08V_125C -path_delay max -group_path_count 30 -format end > $build/reports/place_setup_endpoints.rpt
report_checks -scenes slow_1p08V_125C -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/reports/place_setup_paths.rpt
report_checks -scenes fast_1p32V_m40C -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/reports/place_hold_paths.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build/reports/place_electrical.rpt

# OUTLINE AND UTILIZATION
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
}
set core_area [expr {[$core dx] * [$core dy] / ($units * $units)}]
puts $summary [format "%-28s %8.2f x %.2f um" die [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
puts $summary [format "%-28s %8.2f x %.2f um" core [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]]
puts $summary [format "%-28s %8.0f um2" cell_area $cell_area]
puts $summary [format "%-28s %8.1f %%" utilization [expr {100 * $cell_area / $core_area}]]

# CELLS BY MODULE AND KIND
# Cells keep their module's instance path from the hierarchical netlist. Buffers and inverters added by
# placement and repair have no path, so they count under the top.
set modules {}
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set module [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "rpk_channel"}]
  dict incr modules $module
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_sdf* { dict incr kinds scan_flops }
    sg13g2_df* { dict incr kinds flops }
    sg13g2_*gcp* { dict incr kinds clock_gates }
    sg13g2_buf* { dict incr kinds buffers }
    sg13g2_inv* { dict incr kinds inverters }
    sg13g2_tie* { dict incr kinds ties }
    default { dict incr kinds logic }
  }
}
puts $summary [format "%-28s %8d" cells [llength [$block getInsts]]]
foreach kind [lsort [dict keys $kinds]] {
  puts $summary [format "%-28s %8d" "cells_$kind" [dict get $kinds $kind]]
}
foreach module [lsort [dict keys $modules]] {
  puts $summary [format "%-28s %8d" "cells_in_$module" [dict get $modules $module]]
}
close $summary
puts [read [open $build/reports/place_summary.txt]]

# CELL BOXES FOR THE PICTURE
set boxes [open $build/reports/place_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set module [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "rpk_channel"}]
  set box [$inst getBBox]
  puts $boxes "$module [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

write_def $build/3_6_place_repair.def
