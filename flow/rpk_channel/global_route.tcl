source [file join [file dirname [info script]] common.tcl]

read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints

# ROUTING RESOURCES
# Signals use Metal2 to Metal4, and Metal1 only for pin access. Metal2 carries most of the pin access, so
# global routing leaves it lightly loaded, which keeps detailed routing short.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack_summary global_route_before_repair

# REPAIR ON ROUTED WIRES
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.08
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# ANTENNAS
# Diodes go in at global route, so that detailed routing connects them in its first pass.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_supplies 1
check_constraints 0
estimate_parasitics -global_routing
report_slack_summary global_route

write_db $build/5_1_global_route.odb
