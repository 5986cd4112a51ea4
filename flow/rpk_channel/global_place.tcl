source [file join [file dirname [info script]] common.tcl]

read_db $build/2_3_pdn.odb
read_constraints 1
check_macros
check_supplies

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density 0.65

# PINS
place_channel_pins

# GLOBAL PLACEMENT
# Timing-driven placement keeps the buffers of its own repair, so they are joined to the supplies here.
global_placement -density 0.65 -timing_driven -routability_driven
global_connect
check_supplies

write_db $build/3_3_place_gp.odb
