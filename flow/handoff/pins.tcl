set out $::env(HANDOFF_OUT)
set database $::env(HANDOFF_DB)
set pattern $::env(HANDOFF_PIN_PATTERN)
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# PINS BY EDGE
# Each pin is placed on the edge that its shape touches, and its offset runs from the die's south-west corner
# along that edge.
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern $name]} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "pins: $name has [llength $pins] pins, expected one shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    lappend rows [list west 0 $y $name $layer [expr {[$box yMax] - [$box yMin]}]]
  } elseif {[$box xMax] == [$die xMax]} {
    lappend rows [list east 1 $y $name $layer [expr {[$box yMax] - [$box yMin]}]]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend rows [list south 2 $x $name $layer [expr {[$box xMax] - [$box xMin]}]]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend rows [list north 3 $x $name $layer [expr {[$box xMax] - [$box xMin]}]]
  } else {
    error "pins: $name touches no edge of the die"
  }
}
if {![llength $rows]} { error "pins: no pin of $database matches $pattern" }

set digest [lindex [exec sha256sum $database] 0]
set file [open $out w]
puts $file "# Written by flow/handoff/pins.tcl from $database (sha256 [string range $digest 0 15]),\
  run $::env(HANDOFF_RUN)."
puts $file "# [$block getName] is [microns [$die dx]] x [microns [$die dy]] um. The offset of each pin's centre runs\
  from the south-west"
puts $file "# corner, along x on the south and north edges and along y on the west and east edges. Pins are listed"
puts $file "# in order along each edge, from south to north and from west to east."
puts $file [format "%-6s %-16s %-6s %-8s %10s %8s" order pin side layer offset width]
set order 0
set previous ""
foreach row [lsort -integer -index 1 [lsort -integer -index 2 $rows]] {
  lassign $row side rank offset name layer width
  if {$side ne $previous} { set order 0 }
  set previous $side
  incr order
  puts $file [format "%-6d %-16s %-6s %-8s %10s %8s" $order $name $side $layer [microns $offset] [microns $width]]
  dict set placed $name [list $side $offset]
}

# BUS ORDER
# A bus that enters on one edge and leaves on the opposite one is checked bit by bit: its bits must follow
# each other along the edge, and each bit must face the same bit of the other bus.
if {[info exists ::env(HANDOFF_BUS_PAIRS)]} {
  foreach {entry exit} $::env(HANDOFF_BUS_PAIRS) {
    set bits {}
    foreach name [dict keys $placed] {
      if {[regexp "^$entry\\\[(\\d+)\\\]$" $name -> bit]} { lappend bits $bit }
    }
    set bits [lsort -integer $bits]
    set ascending 1
    set offset_in -1
    set shift 0
    foreach bit $bits {
      lassign [dict get $placed "$entry\[$bit\]"] side_in position_in
      if {![dict exists $placed "$exit\[$bit\]"]} { error "pins: $exit\[$bit\] is missing" }
      lassign [dict get $placed "$exit\[$bit\]"] side_out position_out
      if {$position_in <= $offset_in} { set ascending 0 }
      set offset_in $position_in
      set shift [expr {max($shift, abs($position_out - $position_in))}]
    }
    puts $file [format "# %s\[%d:0\] on the %s edge and %s on the %s edge: bits in ascending order %s,\
      largest offset between the same bits %s um." $entry [lindex $bits end] $side_in $exit $side_out \
      [expr {$ascending ? "yes" : "no"}] [microns $shift]]
  }
}
close $file
puts "pins: [llength $rows] pins of [$block getName] written to $out"
