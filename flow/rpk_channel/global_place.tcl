source [file join [file dirname [info script]] common.tcl]

read_db $build/2_3_pdn.odb
read_constraints 1
check_macros
check_supplies

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density 0.65

# PINS
place_channel_pins

# DIODE PLACES AT THE INPUT PINS
# Each input net gets a diode beside its pin (see the global route stage). Legalized after the repairs, 59 of
# the 65 diodes landed over 15 um from their pins, one 37 um away and joined above Metal3 (run R17), so each
# diode is placed here, once the pins stand, in the nearest free site of the edge row behind its pin, and fixed
# before the cells are placed with the pins. It joins its net at global route.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set die [$block getDieArea]
set taken {}
set pin_diodes 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
    [$box yMax] == [$die yMax] ? "north" : "south"}]

  # The row behind the pin: the nearest row by height on the west and east edges, the outer row otherwise.
  set row ""
  set best ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    switch $side {
      west - east { set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}] }
      north { set distance [expr {[$die yMax] - [$row_box yMax]}] }
      south { set distance [expr {[$row_box yMin] - [$die yMin]}] }
    }
    if {$best eq "" || $distance < $best} {
      set best $distance
      set row $candidate
    }
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]

  # Sites are tried from the core's edge inwards on the west and east, and outwards from the pin on the north
  # and south, until one is free.
  switch $side {
    west { set starts [lmap step {0 1 2 3 4 5 6 7} {expr {[$row_box xMin] + $step * $diode_width}}] }
    east { set starts [lmap step {0 1 2 3 4 5 6 7} {expr {[$row_box xMax] - ($step + 1) * $diode_width}}] }
    default {
      set centre [expr {[$row_box xMin] + (($pin_x - $diode_width / 2 - [$row_box xMin]) / $site) * $site}]
      set starts {}
      foreach step {0 1 2 3 4 5 6 7} {
        lappend starts [expr {$centre + $step * $diode_width}] [expr {$centre - ($step + 1) * $diode_width}]
      }
    }
  }
  set x ""
  foreach start $starts {
    if {$start < [$row_box xMin] || $start + $diode_width > [$row_box xMax]} continue
    set free 1
    foreach span [dict get [dict merge [list $row {}] $taken] $row] {
      lassign $span low high
      if {$start < $high && $start + $diode_width > $low} { set free 0 }
    }
    if {$free} {
      set x $start
      break
    }
  }
  if {$x eq ""} { error "global_place: no free site for the diode of pin [$bterm getName]" }
  dict lappend taken $row [list $x [expr {$x + $diode_width}]]

  set diode [odb::dbInst_create $block $diode_master "pin_diode_$pin_diodes"]
  odb::dbStringProperty_create $diode pin [$bterm getName]
  $diode setOrient [$row getOrient]
  $diode setLocation $x [$row_box yMin]
  $diode setPlacementStatus FIRM
  set row_middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
  set distance [ord::dbu_to_microns [expr {abs($x + $diode_width / 2 - $pin_x) + abs($row_middle - $pin_y)}]]
  set farthest [expr {max($farthest, $distance)}]
  incr pin_diodes
}
puts [format "global_place: %d diodes fixed behind the input pins, the farthest %.1f um from its pin" $pin_diodes $farthest]

# GLOBAL PLACEMENT
# Timing-driven placement keeps the buffers of its own repair, so they are joined to the supplies here.
global_placement -density 0.65 -timing_driven -routability_driven
global_connect
check_supplies

write_db $build/3_3_place_gp.odb
