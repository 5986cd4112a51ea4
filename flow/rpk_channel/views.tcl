# Each view is written in a session of its own corner. With several corners loaded, the fast view would get
# the slow corner's clock-to-output and hide hold misses at the top.
set corners [list $::env(CHANNEL_CORNER)]
source [file join [file dirname [info script]] common.tcl]

read_db $build/3_6_place_repair.odb
set timing_view 1
read_constraints
estimate_parasitics -placement

# TEST CONTROLS
# The views serve both modes of the top, so the test controls are left free and the scan arcs stay in.
unset_case_analysis [get_ports {scan_en test_mode}]

# VIEWS
file mkdir $build/views
write_timing_model -library_name rpk_channel_$::env(CHANNEL_CORNER) -cell_name rpk_channel \
  $build/views/rpk_channel_$::env(CHANNEL_CORNER).lib
if {$::env(CHANNEL_CORNER) eq "slow_1p08V_125C"} {
  write_abstract_lef $build/views/rpk_channel.lef
}
