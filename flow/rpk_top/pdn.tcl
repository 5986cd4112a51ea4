source [file join [file dirname [info script]] load.tcl]
read_db $build/2_1_floorplan.odb

# SUPPLY NETS
# The SRAM array supply VDDARRAY! is tied to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps are 4 um wide, under the 5 um at which the wide-line spacing rule starts, and the pairs stand
# 6 um apart all the same. They are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 75.6 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions bring their supply up on TopMetal1, and the top's TopMetal2 straps land on it.
define_pdn_grid -name partitions -macro -cells rpk_channel -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# Metal5 straps cross each SRAM's Metal4 supply stripes, centred 14 um from the pin edge for VDD (VDD band, 0 to
# 38.8 um), 60 um for VDD again (VDDARRAY band, 45.5 um to the far edge) and 29 and 75 um for VSS. A mirrored SRAM
# has its pin edge on top, so its pattern starts from the far edge with VSS, 118.78 - 75 um up.
define_pdn_grid -name sram_r0 -macro -cells $sram_master -orient R0 -grid_over_boundary
add_pdn_stripe -grid sram_r0 -layer Metal5 -width 3.0 -spacing 12.0 -pitch 46.0 -offset 14.0 -number_of_straps 2 \
  -starts_with POWER
add_pdn_connect -grid sram_r0 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_r0 -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_mx -macro -cells $sram_master -orient MX -grid_over_boundary
add_pdn_stripe -grid sram_mx -layer Metal5 -width 3.0 -spacing 12.0 -pitch 46.0 -offset 43.78 -number_of_straps 2 \
  -starts_with GROUND
add_pdn_connect -grid sram_mx -layers {Metal4 Metal5}
add_pdn_connect -grid sram_mx -layers {Metal5 TopMetal1}

# The top's TopMetal1 straps stay off the partitions, whose own TopMetal1 straps carry their supply. A TopMetal1
# obstruction over each partition stands for the grid run and is removed after it.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set obstructions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rpk_channel"} continue
  set box [$inst getBBox]
  lappend obstructions [odb::dbObstruction_create [ord::get_db_block] $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

write_db $build/2_2_pdn.odb
