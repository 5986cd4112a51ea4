source [file join [file dirname [info script]] common.tcl]

read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# PARTITION EDGE
# The top routes up to the partition's edge and reaches its pins there, so no wire of the partition's own may
# come near the edge anywhere else: top wires touched the partition's inner Metal3 within 1 um of its edge (run
# R06). Each pin is lengthened to 2 um, so that the partition's wires can join it past a 1 um band along the
# edge. Detailed routing keeps the partition's wires out of that band (see there), and the abstract states the band
# as open and the partition's metal inside it exactly.
set pin_length [ord::microns_to_dbu 2.0]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 == [$die xMin]} {
      set x2 [expr {$x1 + $pin_length}]
    } elseif {$x2 == [$die xMax]} {
      set x1 [expr {$x2 - $pin_length}]
    } elseif {$y1 == [$die yMin]} {
      set y2 [expr {$y1 + $pin_length}]
    } elseif {$y2 == [$die yMax]} {
      set y1 [expr {$y2 - $pin_length}]
    } else {
      error "partition edge: pin [$bterm getName] is not on the die edge"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
  }
}
puts "partition edge: [expr {[llength [$block getBTerms]] - 2}] pins lengthened to 2 um"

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

# DIODES AT THE INPUT PINS
# The partition protects its own input gates, so that no wire of the top on Metal1 to Metal5 can break the
# antenna rule at them, wherever the top places its cells. Each input has a diode fixed beside its pin since the
# floorplan, which detailed routing joins to the pin by a few microns on the pin's layer or below. They join
# their nets only now, after the repairs, which would otherwise put buffers between pin and diode.
set pin_diodes 0
global_route -start_incremental
foreach diode [$block getInsts] {
  if {![string match pin_diode_* [$diode getName]]} continue
  set pin [odb::dbStringProperty_find $diode pin]
  if {$pin eq "NULL"} { error "global_route: [$diode getName] names no pin" }
  set bterm [$block findBTerm [$pin getValue]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "global_route: no net at pin [$pin getValue]" }
  [$diode findITerm A] connect [$bterm getNet]
  incr pin_diodes
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_pin_diodes.rpt
puts "global_route: $pin_diodes diodes joined to the input pins"
if {$pin_diodes == 0} { error "global_route: no diodes at the input pins" }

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
