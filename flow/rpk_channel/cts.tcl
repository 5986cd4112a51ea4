source [file join [file dirname [info script]] common.tcl]

read_db $build/3_6_place_repair.odb
read_constraints
estimate_parasitics -placement

# CLOCK TREE
# The kit's Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold at most 8 sinks
# and the trunk is buffered every 100 um. Each clock gate drives a tree of its own, and the builder puts
# delay buffers ahead of the shallower trees so that all registers share one latency. The builder's own choice
# of sg13g2_buf_8 leaves and an sg13g2_buf_16 root drew 6.6 of the partition's 31.3 mW (run R22), while a
# cluster of 8 sinks within 60 um needs no more than an sg13g2_buf_2. Its dummy loads, 124 cells that drive
# nothing, are not used either.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_buffer sg13g2_buf_2 \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -dont_use_dummy_load
global_connect
detailed_placement
estimate_parasitics -placement
report_cts

# PORT BUDGETS FROM THE TREE
# The port delays count from the mean clock arrival at the registers once the tree exists, so the SDC is
# read again now.
set ::clock_tree_built 1
read_constraints
report_slack_summary cts_before_repair

# SETUP AND HOLD REPAIR
# The clock gates are clocked up to 1.2 ns ahead of the registers, so their enables from rst_n and
# band_enable are the worst paths after the tree. Setup is repaired to 0.3 ns of margin here, because global
# routing takes about 0.25 ns of it back.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
report_worst_slack -max

# The test controls are free while hold is repaired, so the scan paths of the shift mode get their delay
# cells as well. The shift mode's period does not change a hold check.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -min

# LEGALIZATION
detailed_placement
global_connect
check_placement -verbose
check_supplies 1
check_macros
check_constraints 0
estimate_parasitics -placement
report_slack_summary cts

write_db $build/4_1_cts.odb
