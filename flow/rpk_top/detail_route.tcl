source [file join [file dirname [info script]] load.tcl]
read_design $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/rpk_top.sdc

# DETAILED ROUTE
# Signal wires stay on Metal2 to Metal5, as at global route, and reach the cells' Metal1 pins by vias. Routing
# stops after 30 passes, and an antenna round after 20: the first route reached its last three markers within
# five passes and kept them for the other 59 (run R06). The ECO stage routes those nets again.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -or_seed 1 -verbose 1 -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/reports/route_maze.log -drc_report_iter_step 5]
detailed_route {*}$route_args -droute_end_iter 30

# ANTENNAS
# Diodes that detailed routing still needs are added and routed in up to three more rounds.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_args -droute_end_iter 20
}
check_antennas -report_file $build/reports/route_antennas.rpt
global_connect
check_placement -verbose

write_db $build/5_2_route.odb
