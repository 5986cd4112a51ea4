proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Moves a port's pin to x, keeping its layer, size and y.
proc move_pin {name x} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  lassign $shape x1 y1 x2 y2
  odb::dbBox_create $pin $layer $x $y1 [expr {$x + $x2 - $x1}] $y2
  $pin setPlacementStatus PLACED
}

proc set_die {x1 y1 x2 y2} {
  set rect [odb::Rect]
  $rect init $x1 $y1 $x2 $y2
  [ord::get_db_block] setDieArea $rect
}

set level $::env(SPOIL_LEVEL)
set output $::env(SPOIL_OUT)
file mkdir $output

read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# PLACED
# Utilization is judged as placed, so the cells come out of the placed database: those of u_halfband_i in the
# partition, every standard cell at the top.
if {[info exists ::env(SPOIL_STAGE)] && $::env(SPOIL_STAGE) eq "placed"} {
  set pattern [expr {$level eq "channel" ? "u_halfband_i/*" : "*"}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  write_db $output/rpk_${level}_placed_spoiled.odb
  puts "spoiled: $count cells removed in $output/rpk_${level}_placed_spoiled.odb"
  exit
}

set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# STRETCHED
# The die made 1.3 times as high, so that the outline is out of shape.
set_die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round([$die dy] * 1.3)}]
write_db $output/rpk_${level}_stretched.odb
puts "spoiled: die 1.3 times as high in $output/rpk_${level}_stretched.odb"
set_die {*}$outline
set die [$block getDieArea]

# RENAMED
# A repair buffer of the top under a name that no tool gives, so that the cell count by kind meets a cell it
# cannot place.
if {$level eq "top"} {
  set renamed ""
  foreach inst [$block getInsts] {
    if {[regexp {fanout\d+$} [$inst getName]]} {
      set renamed $inst
      break
    }
  }
  if {$renamed eq ""} { error "spoil: no fanout buffer to rename" }
  set name [$renamed getName]
  $renamed rename spare_buffer
  write_db $output/rpk_top_renamed.odb
  puts "spoiled: $name renamed spare_buffer in $output/rpk_top_renamed.odb"
  $renamed rename $name
}

# OUT OF PLACE
# A west pin on the east edge and a supply strap on Metal5 away from any SRAM.
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
if {$level eq "channel"} {
  set bterm [$block findBTerm {adc_data[0]}]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  move_pin {adc_data[0]} [expr {[$die xMax] - [$box getDX]}]
  odb::dbSBox_create $strap [$tech findLayer Metal5] [microns 100] [microns 300] [microns 400] [microns 303] STRIPE
  puts "spoiled: adc_data\[0\] on the east edge, a VDD strap on Metal5"
  write_db $output/rpk_channel_spoiled.odb
} else {
  set channel [$block findInst u_channel1]
  lassign [$channel getLocation] x y
  $channel setPlacementStatus PLACED
  $channel setLocation [expr {$x + [microns 30]}] $y
  set first [lindex [[lindex [[$block findBTerm {snap_in[0]}] getBPins] 0] getBoxes] 0]
  set second [lindex [[lindex [[$block findBTerm {snap_in[1]}] getBPins] 0] getBoxes] 0]
  set first_x [$first xMin]
  set second_x [$second xMin]
  move_pin {snap_in[0]} $second_x
  move_pin {snap_in[1]} $first_x
  odb::dbSBox_create $strap [$tech findLayer Metal5] [microns 1420] [microns 1000] [microns 1560] [microns 1003] STRIPE
  puts "spoiled: u_channel1 30 um further east, snap_in\[0\] and snap_in\[1\] swapped, a VDD strap on Metal5 in the corridor"
  write_db $output/rpk_top_spoiled.odb
}
