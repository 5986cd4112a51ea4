source [file join [file dirname [info script]] load.tcl]
read_design $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/rpk_top.sdc
set block [ord::get_db_block]

# NETS WITH ROUTER MARKERS
# Detailed routing stopped with a few markers at SRAM pins, all on one or two nets (run R06). Those nets lose
# their wires and are routed again alone, with the rest of the routing held, in up to three rounds.
proc marked_nets {report} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} { dict set nets [string map {\\ {}} $name] 1 }
    }
  }
  close $file
  return [dict keys $nets]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set report $build/reports/route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set names [marked_nets $report]
  if {![llength $names]} break
  puts "eco_route: round $round, [llength $names] nets with markers: [join $names {, }]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set report $build/reports/eco_drc_$round.rpt
  detailed_route -or_seed 1 -verbose 1 -output_drc $report -droute_end_iter 20
}
check_antennas -report_file $build/reports/eco_antennas.rpt
global_connect
check_placement -verbose

write_db $build/5_3_eco.odb
