source [file join [file dirname [info script]] common.tcl]

read_db $build/2_1_floorplan.odb
read_constraints 1

# SCAN FLOPS
# Flops become their scan twins here, ahead of the power grid, because scan_replace fails on IHP once the
# grid exists. The chains are stitched by location after global placement.
set_dft_config -max_chains 2 -clock_mixing no_mix
scan_replace
report_dft_config

write_db $build/2_2_scan_replace.odb
