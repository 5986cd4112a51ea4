source [file join [file dirname [info script]] load.tcl]
read_design $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/rpk_top.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# TRUE ABSTRACTS
# The macros take their true abstracts again: the kit's SRAM LEF as it is and the partition's abstract from its
# routed database. The top-level obstructions that stood in for theirs go, and the global routes stay.
set working_libs {}
foreach lib [$db getLibs] {
  if {[string match *_working [$lib getName]]} { lappend working_libs $lib }
}
if {[llength $working_libs] != 2} { error "route: [llength $working_libs] working abstracts, expected 2" }
read_lef $sram_lef
read_lef $channel_lef
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set lib [$db findLib [regsub {_working$} [[$master getLib] getName] {}]]
  if {$lib eq "NULL" || [$lib findMaster [$master getName]] eq "NULL"} {
    error "route: no true abstract of [$master getName]"
  }
  if {![$inst swapMaster [$lib findMaster [$master getName]]]} { error "route: [$inst getName] kept its copy" }
  incr swapped
}
foreach lib $working_libs { odb::dbLib_destroy $lib }
set stand_ins {}
set expected 0
foreach {master_name lef_file} [list rpk_channel $channel_lef $sram_master $sram_lef] {
  foreach shape [copy_obstructions $master_name $lef_file] {
    dict set stand_ins $shape 1
    incr expected
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $stand_ins $shape]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != $expected} {
  error "route: $removed stand-in obstructions found of $expected"
}
puts "route: $swapped macros on their true abstracts, $removed stand-in obstructions removed"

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
