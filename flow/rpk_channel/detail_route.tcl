source [file join [file dirname [info script]] common.tcl]

read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints

# EDGE BAND
# The 1 um band along the edge is blocked on Metal1 to Metal4 except for a window around each pin, so that the
# partition's own wires reach the edge only at its pins (see the global route stage). Global routing does not
# see the band: as obstructions there it took almost every Metal3 track out of the edge routing cells and
# overflowed.
set block [ord::get_db_block]
set edge_band [ord::microns_to_dbu 1.0]
set window_margin [ord::microns_to_dbu 0.2]
set die [$block getDieArea]
set windows {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    dict lappend windows west [list [expr {[$box yMin] - $window_margin}] [expr {[$box yMax] + $window_margin}]]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend windows east [list [expr {[$box yMin] - $window_margin}] [expr {[$box yMax] + $window_margin}]]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend windows south [list [expr {[$box xMin] - $window_margin}] [expr {[$box xMax] + $window_margin}]]
  } else {
    dict lappend windows north [list [expr {[$box xMin] - $window_margin}] [expr {[$box xMax] + $window_margin}]]
  }
}

# The band of each side is cut into pieces between the pin windows.
set band_pieces 0
dict for {side spans} $windows {
  if {$side in {west east}} {
    set start [$die yMin]
    set end [$die yMax]
  } else {
    set start [$die xMin]
    set end [$die xMax]
  }
  set pieces {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $start} { lappend pieces [list $start $low] }
    set start [expr {max($start, $high)}]
  }
  if {$start < $end} { lappend pieces [list $start $end] }
  foreach piece $pieces {
    lassign $piece low high
    switch $side {
      west { set rect [list [$die xMin] $low [expr {[$die xMin] + $edge_band}] $high] }
      east { set rect [list [expr {[$die xMax] - $edge_band}] $low [$die xMax] $high] }
      south { set rect [list $low [$die yMin] $high [expr {[$die yMin] + $edge_band}]] }
      north { set rect [list $low [expr {[$die yMax] - $edge_band}] $high [$die yMax]] }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$rect
    }
    incr band_pieces
  }
}
puts "edge band: blocked in $band_pieces pieces between [expr {[llength [$block getBTerms]] - 2}] pin windows"

# DETAILED ROUTE
# Signal wires stay on Metal2 to Metal4, as at global route, and reach the cells' Metal1 pins by vias.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set route_args [list -or_seed 1 -verbose 1 \
  -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log -drc_report_iter_step 5]
detailed_route {*}$route_args

# ANTENNAS
# Diodes that detailed routing still needs are added and routed in up to three more rounds.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.rpt
global_connect
check_placement -verbose
check_supplies 1

write_db $build/5_2_route.odb
