# INPUTS
# DETOUR_GUIDES is a database with the global route guides, DETOUR_ROUTED the routed database of the same design
# (the guide database itself when it holds both). Detailed routing rewrites the guides of the nets that it
# routes outside them, so the global route's own database shows the plan. Nets shorter than DETOUR_MIN_UM of guide are left out of the
# ratio table, and DETOUR_TABLE, if set, receives one line per net.
set guide_file $::env(DETOUR_GUIDES)
set routed_file [expr {[info exists ::env(DETOUR_ROUTED)] ? $::env(DETOUR_ROUTED) : $guide_file}]
set min_guide_um [expr {[info exists ::env(DETOUR_MIN_UM)] ? double($::env(DETOUR_MIN_UM)) : 50.0}]
set worst_count 20
set edge_band_um 10.0
foreach file [list $guide_file $routed_file] {
  if {![file exists $file]} { error "route_detours: no database $file" }
}

read_db $routed_file
set block [ord::get_db_block]
if {[file normalize $guide_file] eq [file normalize $routed_file]} {
  set guide_block $block
} else {
  set guide_db [odb::dbDatabase_create]
  odb::read_db $guide_db $guide_file
  set guide_block [[$guide_db getChip] getBlock]
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# INTERVALS
# Lists of {low high} pairs along one axis.
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc subtract_intervals {pieces cuts} {
  set cuts [merge_intervals $cuts]
  set left {}
  foreach piece $pieces {
    lassign $piece low high
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} continue
      if {$cut_low > $low} { lappend left [list $low $cut_low] }
      set low [expr {max($low, $cut_high)}]
      if {$low >= $high} break
    }
    if {$low < $high} { lappend left [list $low $high] }
  }
  return $left
}

proc interval_length {intervals} {
  set total 0
  foreach interval $intervals { incr total [expr {[lindex $interval 1] - [lindex $interval 0]}] }
  return $total
}

# The stretch of a box that a segment at a fixed coordinate crosses, along the segment's axis.
proc box_span {box horizontal at} {
  lassign $box x1 y1 x2 y2
  if {$horizontal} {
    if {$at < $y1 || $at > $y2} { return {} }
    return [list $x1 $x2]
  }
  if {$at < $x1 || $at > $x2} { return {} }
  return [list $y1 $y2]
}

# FIELD, CLUSTER AND CORRIDOR FROM THE MACROS
# An SRAM's pins lie on one long edge. Two strips of a column whose pin edges face each other enclose a pin
# channel, and two back to back enclose a narrow gap. The spine lies between the columns, the corridor between
# the partition cluster and the field.
set strips {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  if {[$box getDX] > 3 * [$box getDY]} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set pins_below [expr {[tcl::mathfunc::min {*}$pin_y] < $middle}]
    lappend strips [list {*}$rect [expr {$pins_below ? "bottom" : "top"}]]
  } else {
    lappend partitions $rect
  }
}
if {![llength $strips] || ![llength $partitions]} {
  error "route_detours: found [llength $strips] SRAM strips and [llength $partitions] partitions"
}

set regions {}
foreach strip $strips { lappend regions [list "over an SRAM strip" {*}[lrange $strip 0 3]] }
set band [expr {round($edge_band_um * $dbu)}]
foreach rect $partitions {
  lassign $rect x1 y1 x2 y2
  lappend regions [list "at a partition edge" [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x1 + $band}] [expr {$y2 + $band}]]
  lappend regions [list "at a partition edge" [expr {$x2 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] [expr {$y2 + $band}]]
  lappend regions [list "at a partition edge" [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] [expr {$y1 + $band}]]
  lappend regions [list "at a partition edge" [expr {$x1 - $band}] [expr {$y2 - $band}] [expr {$x2 + $band}] [expr {$y2 + $band}]]
}
foreach rect $partitions { lappend regions [list "over a partition" {*}$rect] }

# Strips of one column share their x extent.
set columns {}
foreach strip $strips { dict lappend columns "[lindex $strip 0] [lindex $strip 2]" $strip }
dict for {extent column} $columns {
  lassign $extent x1 x2
  set column [lsort -integer -index 1 $column]
  for {set i 1} {$i < [llength $column]} {incr i} {
    set below [lindex $column [expr {$i - 1}]]
    set above [lindex $column $i]
    set kind [expr {[lindex $below 4] eq "top" && [lindex $above 4] eq "bottom" ? "in an SRAM pin channel" : "between back-to-back strips"}]
    lappend regions [list $kind $x1 [lindex $below 3] $x2 [lindex $above 1]]
  }
}
set field_x1 [tcl::mathfunc::min {*}[lmap strip $strips { lindex $strip 0 }]]
set field_y1 [tcl::mathfunc::min {*}[lmap strip $strips { lindex $strip 1 }]]
set field_x2 [tcl::mathfunc::max {*}[lmap strip $strips { lindex $strip 2 }]]
set field_y2 [tcl::mathfunc::max {*}[lmap strip $strips { lindex $strip 3 }]]
lappend regions [list "in the spine between the columns" $field_x1 $field_y1 $field_x2 $field_y2]
set cluster_x2 [tcl::mathfunc::max {*}[lmap rect $partitions { lindex $rect 2 }]]
set die [$block getDieArea]
if {$cluster_x2 < $field_x1} {
  lappend regions [list "in the corridor" $cluster_x2 [$die yMin] $field_x1 [$die yMax]]
}
set region_names [lsort -unique [lmap region $regions { lindex $region 0 }]]
lappend region_names "elsewhere"

# GUIDES
# A guide box covers a run of GCells on one layer. Its length is the distance between the centres of its first
# and last GCell, which is its longer side less one GCell pitch, so that a guide of one GCell (a pin or a via)
# counts nothing.
set grid [$guide_block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} { error "route_detours: $guide_file has no GCell grid" }
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set guides {}
set guide_count 0
foreach net [$guide_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr guide_count
  }
  if {[llength $boxes]} { dict set guides [$net getName] $boxes }
}
if {!$guide_count} { error "route_detours: $guide_file holds no route guides" }

# ROUTED WIRES AGAINST THE GUIDES
# Each wire is walked path by path. A segment's length outside every guide box of its net, on any layer, is a
# departure, and is charged to the first region above that holds it. Length inside a guide's footprint on
# another layer than the guide's is a layer change.
proc net_ends {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { lappend driver $name } elseif {[$iterm isInputSignal]} { lappend loads $name }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend driver "port [$bterm getName]" } else { lappend loads "port [$bterm getName]" }
  }
  return [list $driver $loads]
}

set departure {}
set departure_nets {}
set layer_change {}
set rows {}
set missing 0
set slanted 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $guides $name]} {
    incr missing
    continue
  }
  set boxes [dict get $guides $name]

  set guide_length {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    dict incr guide_length $layer [expr {max(0, max($x2 - $x1, $y2 - $y1) - $::gcell)}]
  }

  set routed_length {}
  set net_departure {}
  set net_layer_change 0
  set bbox {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set x0 [$point getX]
    set y0 [$point getY]
    while {[$itr getNextShape $shape]} {
      set point [odb::dbWirePathShape_point_get $shape]
      set x [$point getX]
      set y [$point getY]
      set layer [[odb::dbWirePathShape_layer_get $shape] getName]
      if {![[odb::dbWirePathShape_shape_get $shape] isVia] && ($x != $x0 || $y != $y0)} {
        if {$x != $x0 && $y != $y0} { incr slanted }
        dict incr routed_length $layer [expr {abs($x - $x0) + abs($y - $y0)}]
        if {![llength $bbox]} { set bbox [list $x0 $y0 $x0 $y0] }
        set bbox [list [expr {min([lindex $bbox 0], $x0, $x)}] [expr {min([lindex $bbox 1], $y0, $y)}] \
          [expr {max([lindex $bbox 2], $x0, $x)}] [expr {max([lindex $bbox 3], $y0, $y)}]]

        # Guide cover along the segment
        set horizontal [expr {$y == $y0}]
        set at [expr {$horizontal ? $y : $x}]
        set segment [list [list [expr {$horizontal ? min($x0, $x) : min($y0, $y)}] [expr {$horizontal ? max($x0, $x) : max($y0, $y)}]]]
        set any_layer {}
        set same_layer {}
        foreach box $boxes {
          set span [box_span [lrange $box 1 4] $horizontal $at]
          if {![llength $span]} continue
          lappend any_layer $span
          if {[lindex $box 0] eq $layer} { lappend same_layer $span }
        }
        set outside [subtract_intervals $segment $any_layer]
        incr net_layer_change [expr {[interval_length [subtract_intervals $segment $same_layer]] - [interval_length $outside]}]

        # Departures by region
        foreach region $::regions {
          if {![llength $outside]} break
          set span [box_span [lrange $region 1 4] $horizontal $at]
          if {![llength $span]} continue
          set left [subtract_intervals $outside [list $span]]
          dict incr net_departure [lindex $region 0] [expr {[interval_length $outside] - [interval_length $left]}]
          set outside $left
        }
        if {[llength $outside]} { dict incr net_departure "elsewhere" [interval_length $outside] }
      }
      set x0 $x
      set y0 $y
    }
  }

  set routed [tcl::mathop::+ 0 {*}[dict values $routed_length]]
  set guide [tcl::mathop::+ 0 {*}[dict values $guide_length]]
  set departed [tcl::mathop::+ 0 {*}[dict values $net_departure]]
  dict for {region length} $net_departure {
    dict incr departure $region $length
    if {$length > 0} { dict lappend departure_nets $region [list $name $length] }
  }
  dict incr layer_change total $net_layer_change
  lassign [net_ends $net] driver loads
  lappend rows [list $name $routed $guide $departed $net_departure $routed_length $guide_length $bbox $driver $loads]
}
if {![llength $rows]} { error "route_detours: no routed signal net in $routed_file" }

# REPORT
proc layer_text {lengths} {
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    if {$length > 0} { lappend text "[string map {Metal M} $layer] [format %.0f [um $length]]" }
  }
  return [join $text ", "]
}

proc main_region {departures} {
  set best ""
  set best_length 0
  dict for {region length} $departures {
    if {$length > $best_length} {
      set best $region
      set best_length $length
    }
  }
  return [expr {$best eq "" ? "-" : "$best [format %.0f [um $best_length]]"}]
}

proc ends_text {driver loads} {
  set shown [lrange $loads 0 2]
  if {[llength $loads] > 3} { lappend shown "[expr {[llength $loads] - 3}] more" }
  return "[join $driver {, }] -> [llength $loads]: [join $shown {, }]"
}

set total_routed [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 1 }]]
set total_guide [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 2 }]]
set total_departed [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 3 }]]
puts "route_detours: routed $routed_file against the guides of $guide_file (GCell [um $gcell] um)"
puts [format "route_detours: %d routed signal nets, %.0f um routed, %.0f um of guide (ratio %.3f), %.0f um outside every guide of the net, %.0f um on another layer than the guide" \
  [llength $rows] [um $total_routed] [um $total_guide] [expr {double($total_routed) / $total_guide}] [um $total_departed] [um [dict get $layer_change total]]]
if {$missing} { puts "route_detours: $missing routed nets have no guide and are left out" }
if {$slanted} { puts "route_detours: $slanted non-orthogonal segments, counted by their Manhattan length" }

set measured [lmap row $rows { if {[um [lindex $row 2]] < $min_guide_um} continue; set row }]
set by_ratio [lsort -real -decreasing -command {apply {{a b} {
  set ra [expr {double([lindex $a 1]) / [lindex $a 2]}]
  set rb [expr {double([lindex $b 1]) / [lindex $b 2]}]
  expr {$ra < $rb ? -1 : ($ra > $rb ? 1 : 0)}
}}} $measured]
puts ""
puts "Worst ratios of routed to guide length, nets with at least $min_guide_um um of guide ([llength $measured] nets)"
puts [format "%-4s %-34s %6s %8s %8s  %-38s %-44s %s" rank net ratio routed guide "main departure (um)" "bbox (um)" "layers routed / guide (um)"]
set rank 0
foreach row [lrange $by_ratio 0 [expr {$worst_count - 1}]] {
  lassign $row name routed guide departed net_departure routed_length guide_length bbox driver loads
  lassign $bbox x1 y1 x2 y2
  puts [format "%-4d %-34s %6.2f %8.0f %8.0f  %-38s %-44s %s / %s" [incr rank] $name [expr {double($routed) / $guide}] \
    [um $routed] [um $guide] [main_region $net_departure] \
    [format "(%.1f %.1f) (%.1f %.1f)" [um $x1] [um $y1] [um $x2] [um $y2]] \
    [layer_text $routed_length] [layer_text $guide_length]]
  puts "     [ends_text $driver $loads]"
}

puts ""
puts "Largest excess of routed over guide length"
set by_excess [lsort -integer -decreasing -command {apply {{a b} {
  expr {([lindex $a 1] - [lindex $a 2]) - ([lindex $b 1] - [lindex $b 2])}
}}} $rows]
foreach row [lrange $by_excess 0 9] {
  lassign $row name routed guide departed net_departure routed_length guide_length bbox driver loads
  puts [format "  %-34s +%6.0f um (%.0f routed, %.0f guide), %s; %s" $name [um [expr {$routed - $guide}]] [um $routed] [um $guide] \
    [main_region $net_departure] [ends_text $driver $loads]]
}

puts ""
puts "Routed length outside the guides, by region"
puts [format "  %-34s %10s %7s %6s  %s" region um share nets "worst nets (um)"]
foreach region $region_names {
  set length [expr {[dict exists $departure $region] ? [dict get $departure $region] : 0}]
  set nets [expr {[dict exists $departure_nets $region] ? [dict get $departure_nets $region] : {}}]
  set worst [lrange [lsort -integer -decreasing -index 1 $nets] 0 2]
  puts [format "  %-34s %10.0f %6.1f%% %6d  %s" $region [um $length] \
    [expr {$total_departed ? 100.0 * $length / $total_departed : 0.0}] [llength $nets] \
    [join [lmap item $worst { format "%s %.0f" [lindex $item 0] [um [lindex $item 1]] }] ", "]]
}

# FULL TABLE
if {[info exists ::env(DETOUR_TABLE)]} {
  set table [open $::env(DETOUR_TABLE) w]
  puts $table "net\trouted_um\tguide_um\toutside_um\tmain_departure\tbbox_um\trouted_layers\tguide_layers\tdriver\tloads"
  foreach row $rows {
    lassign $row name routed guide departed net_departure routed_length guide_length bbox driver loads
    puts $table [join [list $name [format %.2f [um $routed]] [format %.2f [um $guide]] [format %.2f [um $departed]] \
      [main_region $net_departure] [join [lmap value $bbox { format %.2f [um $value] }] " "] \
      [layer_text $routed_length] [layer_text $guide_length] [join $driver ", "] [llength $loads]] "\t"]
  }
  close $table
  puts "route_detours: table of [llength $rows] nets in $::env(DETOUR_TABLE)"
}
