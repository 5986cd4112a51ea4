set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]

# ABSTRACT
# Every layer that the block uses is blocked whole, so the parent routes nothing over it and reaches the
# signal pins at the edges and the supply straps from above.
file mkdir [file dirname $out]
write_abstract_lef -bloat_occupied_layers $out

set lef [open $out]
set text [read $lef]
close $lef

# SUPPLY PINS
# The supply pins are the straps on the highest layer that each supply net uses. A strap that the abstract does
# not show as a pin shape is added to the pin from the net's special wires, and a supply net without any pin
# stops the stage.
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "abstract: no net $name in $design" }
  set top_level 0
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set top_layer [$layer getName]
        set straps {}
      }
      if {$level == $top_level} { lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
    }
  }
  if {![llength $straps]} { error "abstract: $name has no special wires in $design" }

  set shown {}
  set pin_text ""
  if {[regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> pin_text]} {
    set layer ""
    foreach line [split $pin_text \n] {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
      if {$layer eq $top_layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict set shown [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] 1
      }
    }
  }
  set missing {}
  foreach strap $straps {
    if {![dict exists $shown $strap]} {
      lappend missing [format "        RECT  %s ;" [join [lmap value $strap {expr {double($value) / $dbu}}] " "]]
    }
  }
  if {[llength $missing]} {
    set port "    PORT\n      LAYER $top_layer ;\n[join $missing \n]\n    END\n"
    if {$pin_text eq ""} {
      set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
      set pin "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n$port  END $name\n"
      set at [string first "\n  OBS\n" $text]
      if {$at < 0} { error "abstract: no OBS section in $out" }
      set text [string replace $text $at $at "\n$pin"]
    } else {
      set at [string first "\n  END $name\n" $text]
      set text [string replace $text $at $at "\n[string trimright $port \n]\n"]
    }
  }
  puts "abstract: $name on $top_layer, [llength $straps] straps, [dict size $shown] shown by write_abstract_lef,\
    [llength $missing] added"
}

set lef [open $out w]
puts -nonewline $lef $text
close $lef
