set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "check_targets $::level: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

proc faults_text {faults} {
  return "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]: [join [lrange $faults 0 4] {, }]"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# TARGETS
# Via stacks leave pads on the layers between the rails and the straps. A pad is a DRCFILL shape shorter
# than this on both sides, and a longer one counts as a strap.
set pad_limit 10.0

set level [expr {[info exists ::env(TARGETS_LEVEL)] ? $::env(TARGETS_LEVEL) : ""}]
switch $level {
  channel {
    set utilization_target 58.0
    set utilization_tolerance 2.0
    set aspect_limit 1.05
    set supply_pin_layers {TopMetal1}
    set supply_plan {{Metal1 FOLLOWPIN} {TopMetal1 STRIPE}}
    set pin_sides {
      {^adc_data\[} west
      {^(band_i4|band_q4|band_i2|band_q2|reg_addr|reg_wdata|reg_rdata)\[} east
      {^(band_valid|reg_write|reg_read)$} east
      {^(clk|rst_n|band_enable|scan_en|test_mode)$} north
      {^(scan_in|scan_out)\[} north
    }
  }
  top {
    set utilization_target 52.0
    set utilization_tolerance 2.0
    set aspect_target 1.6
    set aspect_tolerance 0.02
    set cluster_channel_limit 25.0
    set snapshot_width 81
    set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
    set supply_pin_layers {TopMetal2}
    set supply_plan {{Metal1 FOLLOWPIN} {TopMetal1 STRIPE} {TopMetal2 STRIPE} {Metal5 STRIPE}}
    set pin_sides {
      {^adc[0-3]_data\[} west
      {^rec_data\[} east
      {^(rec_valid|rec_last|rec_ready)$} east
      {^s_axi_} north
      {^snap_out\[} north
      {^snap_in\[} south
      {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_en|test_mode)$} south
      {^(scan_in|scan_out)\[} south
    }
  }
  default {
    puts "FAIL input: TARGETS_LEVEL is '$level', not channel or top"
    exit 1
  }
}

# INPUT
# TARGETS_DB is the final database and TARGETS_PLACED_DB the placed one, before the clock tree.
foreach variable {TARGETS_DB TARGETS_PLACED_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL input: no readable database in $variable ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
    exit 1
  }
}
puts "check_targets $level: reading $::env(TARGETS_DB), placed $::env(TARGETS_PLACED_DB)"
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(TARGETS_PLACED_DB)
set placed_block [[$placed_db getChip] getBlock]

# UTILIZATION
# The targets size the floorplans, so utilization is judged on the placed database: after scan replacement, port
# buffers and the repair at placement, before the clock tree. The final figure, which adds the clock tree, hold
# buffers and diodes, is printed beside it and not judged. Fill (LEF class CORE SPACER) never counts, and
# partition outlines and SRAMs count at the top only.
proc utilization_of {block level} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set cell_area 0.0
  set added 0
  set added_area 0.0
  set fill 0
  set macros 0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getSourceType] eq "TIMING"} {
      incr added
      set added_area [expr {$added_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set counted [expr {$level eq "top" ? $cell_area + $macro_area : $cell_area}]
  set percent [expr {100.0 * $counted / $core_area}]
  set text [format "%.2f %% of the core, %d cells %.0f um2" $percent $cells $cell_area]
  if {$level eq "top"} { append text [format " and %d macros %.0f um2" $macros $macro_area] }
  append text [format " over %.0f um2, %d of the cells (%.0f um2) inserted by the tools" $core_area $added $added_area]
  return [dict create percent $percent cells $cells cell_area $cell_area fill $fill unplaced $unplaced \
    core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] text $text]
}

set placed [utilization_of $placed_block $level]
set final [utilization_of $block $level]
set faults {}
if {[$placed_block getName] ne [$block getName]} {
  lappend faults "the placed database holds [$placed_block getName], the final one [$block getName]"
}
if {[dict get $placed core] ne [dict get $final core]} { lappend faults "the placed core differs from the final one" }
if {[dict get $placed cells] == 0} { lappend faults "the placed database has no standard cells" }
if {[dict get $placed unplaced]} { lappend faults "[dict get $placed unplaced] instances of the placed database are not placed" }
if {[dict get $placed fill]} { lappend faults "the placed database already holds [dict get $placed fill] fill cells" }
set percent [dict get $placed percent]
verdict utilization [expr {![llength $faults] && abs($percent - $utilization_target) <= $utilization_tolerance}] \
  [format "as placed %s, target %.0f +- %.0f%s" [dict get $placed text] $utilization_target $utilization_tolerance \
    [expr {[llength $faults] ? "; [join $faults {, }]" : ""}]]
puts [format "REPORT utilization_final: final %s, not judged; %+d cells (%+.0f um2) and %+.2f points since placement, %d fill cells not counted" \
  [dict get $final text] [expr {[dict get $final cells] - [dict get $placed cells]}] \
  [expr {[dict get $final cell_area] - [dict get $placed cell_area]}] [expr {[dict get $final percent] - $percent}] \
  [dict get $final fill]]
odb::dbDatabase_destroy $placed_db

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
set outline [format "die %.2f x %.2f um, %.0f um2, core %.2f x %.2f um" $width $height [expr {$width * $height}] \
  [microns [$core dx]] [microns [$core dy]]]
if {$level eq "top"} {
  set aspect [expr {$width / $height}]
  verdict outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "%s, %.3f to 1 east-west over north-south, target %.1f +- %.2f" $outline $aspect $aspect_target $aspect_tolerance]
} else {
  set aspect [expr {max($width, $height) / min($width, $height)}]
  verdict outline [expr {$aspect <= $aspect_limit}] \
    [format "%s, long side %.4f times the short one, limit %.2f" $outline $aspect $aspect_limit]
}

# PARTITION CHANNELS
# Each partition's nearest neighbour to the east and to the north sets the width of a plain channel.
if {$level eq "top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rpk_channel"} { lappend partitions $inst }
  }
  set gaps {}
  set faults {}
  foreach a $partitions {
    set box [$a getBBox]
    set east ""
    set north ""
    foreach b $partitions {
      if {$a eq $b} continue
      set other [$b getBBox]
      set beside [expr {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]}]
      set above [expr {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax]}]
      if {$beside && $above} { lappend faults "[$a getName] overlaps [$b getName]" }
      if {$beside && [$other xMin] >= [$box xMin] && ($east eq "" || [$other xMin] - [$box xMax] < $east)} {
        set east [expr {[$other xMin] - [$box xMax]}]
      }
      if {$above && [$other yMin] >= [$box yMin] && ($north eq "" || [$other yMin] - [$box yMax] < $north)} {
        set north [expr {[$other yMin] - [$box yMax]}]
      }
    }
    foreach {direction gap} [list east $east north $north] {
      if {$gap eq ""} continue
      lappend gaps [format "%s %s %.2f" [$a getName] $direction [microns $gap]]
      if {[microns $gap] > $cluster_channel_limit} {
        lappend faults [format "%.2f um %s of %s" [microns $gap] $direction [$a getName]]
      }
    }
  }
  verdict cluster_channels [expr {[llength $partitions] == 4 && [llength $gaps] == 4 && ![llength $faults]}] \
    "[llength $partitions] partitions, channels [join $gaps {, }] um, limit $cluster_channel_limit um[expr {[llength $faults] ? "; [join $faults {, }]" : ""}]"
}

# PIN SIDES
set misplaced {}
set checked 0
set pin_x {}
set pin_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_sides {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  foreach pin $pins {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} {
      lappend misplaced "$name is not placed"
      continue
    }
    foreach box [$pin getBoxes] {
      set sides {}
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {$wanted eq "" || $wanted ni $sides} {
        lappend misplaced "$name on [expr {[llength $sides] ? [join $sides /] : "no edge"}], wanted [expr {$wanted eq "" ? "none" : $wanted}]"
      }
      dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
      dict set pin_side $name $sides
      incr checked
    }
  }
}
verdict pin_sides [expr {$checked > 0 && ![llength $misplaced]}] \
  "$checked pin shapes, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

# SNAPSHOT ORDER
# snap_in on the south edge and snap_out on the north, bit 0 westmost and each bit east of the one before.
if {$level eq "top"} {
  set faults {}
  set offset 0
  foreach {bus edge} {snap_in south snap_out north} {
    set previous ""
    for {set bit 0} {$bit < $snapshot_width} {incr bit} {
      set name "$bus\[$bit\]"
      if {![dict exists $pin_x $name]} {
        lappend faults "$name has no placed pin"
        continue
      }
      if {$edge ni [dict get $pin_side $name]} { lappend faults "$name not on the $edge edge" }
      if {$previous ne "" && [dict get $pin_x $name] <= $previous} { lappend faults "$name not east of bit [expr {$bit - 1}]" }
      set previous [dict get $pin_x $name]
    }
  }
  for {set bit 0} {$bit < $snapshot_width} {incr bit} {
    if {[dict exists $pin_x "snap_in\[$bit\]"] && [dict exists $pin_x "snap_out\[$bit\]"]} {
      set offset [expr {max($offset, abs([dict get $pin_x "snap_in\[$bit\]"] - [dict get $pin_x "snap_out\[$bit\]"]))}]
    }
  }
  foreach name [dict keys $pin_x snap_*] {
    if {![regexp {^snap_(in|out)\[(\d+)\]$} $name -> direction bit] || $bit >= $snapshot_width} {
      lappend faults "$name is outside the $snapshot_width-bit bus"
    }
  }
  verdict snapshot_order [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [faults_text $faults] : \
      [format "bits 0 to %d west to east on both edges, largest offset between a bit's input and output %.2f um" \
        [expr {$snapshot_width - 1}] [microns $offset]]}]
}

# SUPPLY LAYERS
# Straps and rails only on the layers of the plan, Metal5 straps at the top only over an SRAM, supply pins
# on the top strap layer, and every planned layer present on every supply net.
set srams {}
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
  }
}
set faults {}
set found {}
set pads 0
set routed {}
set sram_straps {}
set supply_nets {}
set pad_size [expr {round($pad_limit * [$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  lappend supply_nets $name
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_pin_layers} { lappend faults "$name pin on $layer" }
        dict set found $name pin 1
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia]} { dict set routed $name [[$shape getTechLayer] getName] 1 }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      if {$shape eq "DRCFILL" && [$box getDX] < $pad_size && [$box getDY] < $pad_size} {
        incr pads
        continue
      }
      if {[list $layer $shape] ni $supply_plan} {
        lappend faults [format "%s %s on %s at (%.1f, %.1f)" $name [string tolower $shape] $layer \
          [microns [$box xMin]] [microns [$box yMin]]]
        continue
      }
      dict set found $name $layer 1
      if {$layer ne "Metal5"} continue
      # A strap at an SRAM lies at least nine tenths over it.
      set owner ""
      set area [expr {double([$box getDX]) * [$box getDY]}]
      foreach sram $srams {
        set cover [$sram getBBox]
        set dx [expr {min([$box xMax], [$cover xMax]) - max([$box xMin], [$cover xMin])}]
        set dy [expr {min([$box yMax], [$cover yMax]) - max([$box yMin], [$cover yMin])}]
        if {$dx > 0 && $dy > 0 && $dx * double($dy) >= 0.9 * $area} { set owner [$sram getName] }
      }
      if {$owner eq ""} {
        lappend faults [format "%s Metal5 strap at (%.1f, %.1f) not over an SRAM" $name \
          [microns [$box xMin]] [microns [$box yMin]]]
      } else {
        dict set sram_straps $owner $name 1
      }
    }
  }
}
dict for {name layers} $routed {
  lappend faults "$name has router wires on [join [dict keys $layers] /]"
}
if {![llength $supply_nets]} { lappend faults "no supply nets" }
foreach name $supply_nets {
  foreach item [concat pin $supply_plan] {
    set layer [lindex $item 0]
    if {![dict exists $found $name $layer]} { lappend faults "$name has no [expr {$layer eq "pin" ? "supply pin" : "wire on $layer"}]" }
  }
}
foreach sram $srams {
  foreach name $supply_nets {
    if {![dict exists $sram_straps [$sram getName] $name]} { lappend faults "no $name Metal5 strap over [$sram getName]" }
  }
}
set plan {}
foreach item $supply_plan { lappend plan "[lindex $item 0] [string tolower [lindex $item 1]]" }
verdict supply_layers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [faults_text $faults] : \
    "[join $supply_nets {, }] on [join $plan {, }] with pins on [join $supply_pin_layers {, }], $pads via stack pads[expr {[llength $srams] ? ", Metal5 straps of every supply net over all [llength $srams] SRAMs" : ""}]"}]
puts "N/A signal_layers: sign-off's routing check holds every signal net to its top layer, so it is not measured again here"

# CLOCK SLEW
# The requirements ask for an own measurement only where an SDC limits clock-path slew.
set sdc_pattern [expr {[info exists ::env(TARGETS_SDC)] ? $::env(TARGETS_SDC) : "constraints/*.sdc"}]
set sdc_files [lsort [glob -nocomplain $sdc_pattern]]
set limits {}
foreach file $sdc_files {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set command ""
  for {set number 1} {$number <= [llength $lines]} {incr number} {
    set line [lindex $lines [expr {$number - 1}]]
    if {$command eq ""} { set start $number }
    append command " " $line
    if {[regexp {\\$} $line]} continue
    if {![regexp {^\s*#} $command] && [regexp {\mset_max_transition\M} $command] && [regexp {\s-clock_path\M} $command]} {
      lappend limits "$file line $start"
    }
    set command ""
  }
}
if {![llength $sdc_files]} {
  verdict clock_slew 0 "no SDC matches $sdc_pattern"
} elseif {[llength $limits]} {
  verdict clock_slew 0 "[join $limits {, }] limits clock-path slew, so the slew at every clock-tree pin must be measured at each corner and mode, and this script has no such measurement"
} else {
  puts "N/A clock_slew: none of [llength $sdc_files] SDC files ($sdc_pattern) sets set_max_transition -clock_path, so no own measurement is asked for"
}

finish
