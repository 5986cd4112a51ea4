# TARGETS
set utilization_target 52.0
set utilization_tolerance 2.0
set aspect_target 1.6
set aspect_tolerance 0.02
set cluster_channel_limit 25.0
set pin_channel_range {100.0 120.0}
set keep_out 2.0
set signal_top_layer Metal5
set supply_layers {TopMetal1 TopMetal2}
set wide_line 5.0
set wide_spacing 5.0
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set vdd_band {0.0 38.8}
set vddarray_band {45.5 118.78}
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

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# MACROS BY NAME
set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rpk_channel" && [regexp {^u_channel([0-3])$} [$inst getName] -> band]} {
    dict set partitions $band $inst
  } elseif {$master eq $sram_master && [regexp {^u_bank([0-7])\W+u_sram_(even|odd)\W+u_macro$} [$inst getName] -> pair side]} {
    dict set srams $pair $side $inst
  } elseif {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set sram_count 0
dict for {pair sides} $srams { incr sram_count [dict size $sides] }
verdict macros [expr {[dict size $partitions] == 4 && $sram_count == 16}] \
  "[dict size $partitions] partitions and $sram_count SRAMs found by name, 4 and 16 expected"
if {[dict size $partitions] != 4 || $sram_count != 16} {
  puts "check_top_floorplan: $passed passed, $failed failed"
  exit 1
}

# UTILIZATION
# Standard cells, SRAMs and partition outlines over the core.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f %% of the core, target %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, %.3f to 1 with the long side east-west, target %.1f +- %.2f" \
    [microns [$die dx]] [microns [$die dy]] $aspect $aspect_target $aspect_tolerance]

# PARTITION CLUSTER
# Band 0 north-west, 1 north-east, 2 south-west, 3 south-east, south row mirrored, plain channels at most 25 um.
set boxes {}
dict for {band inst} $partitions { dict set boxes $band [$inst getBBox] }
set orientations {}
dict for {band inst} $partitions { lappend orientations "u_channel$band [$inst getOrient]" }
set arranged [expr {
  [[dict get $partitions 0] getOrient] eq "R0" && [[dict get $partitions 1] getOrient] eq "R0" &&
  [[dict get $partitions 2] getOrient] eq "MX" && [[dict get $partitions 3] getOrient] eq "MX" &&
  [[dict get $boxes 0] xMax] <= [[dict get $boxes 1] xMin] && [[dict get $boxes 2] xMax] <= [[dict get $boxes 3] xMin] &&
  [[dict get $boxes 2] yMax] <= [[dict get $boxes 0] yMin] && [[dict get $boxes 3] yMax] <= [[dict get $boxes 1] yMin]}]
verdict cluster_orientation $arranged [join $orientations ", "]

set vertical_channel [microns [expr {min([[dict get $boxes 1] xMin] - [[dict get $boxes 0] xMax], \
  [[dict get $boxes 3] xMin] - [[dict get $boxes 2] xMax])}]]
set vertical_channel_max [microns [expr {max([[dict get $boxes 1] xMin] - [[dict get $boxes 0] xMax], \
  [[dict get $boxes 3] xMin] - [[dict get $boxes 2] xMax])}]]
set horizontal_channel [microns [expr {min([[dict get $boxes 0] yMin] - [[dict get $boxes 2] yMax], \
  [[dict get $boxes 1] yMin] - [[dict get $boxes 3] yMax])}]]
set horizontal_channel_max [microns [expr {max([[dict get $boxes 0] yMin] - [[dict get $boxes 2] yMax], \
  [[dict get $boxes 1] yMin] - [[dict get $boxes 3] yMax])}]]
verdict cluster_channels [expr {$vertical_channel > 0 && $horizontal_channel > 0 && \
  $vertical_channel_max <= $cluster_channel_limit && $horizontal_channel_max <= $cluster_channel_limit}] \
  [format "%.2f um between the columns, %.2f um between the rows, limit %.0f" \
    $vertical_channel_max $horizontal_channel_max $cluster_channel_limit]

# The cluster lies west of the whole memory field.
set cluster_east [expr {max([[dict get $boxes 1] xMax], [[dict get $boxes 3] xMax])}]
set field_west [$die xMax]
set field_east [$die xMin]
dict for {pair sides} $srams {
  dict for {side inst} $sides {
    set field_west [expr {min($field_west, [[$inst getBBox] xMin])}]
    set field_east [expr {max($field_east, [[$inst getBBox] xMax])}]
  }
}
verdict cluster_west [expr {$cluster_east < $field_west}] \
  [format "cluster ends at %.2f um, memory field starts at %.2f um" [microns $cluster_east] [microns $field_west]]

# MEMORY FIELD
# Each pair faces its pin channel: the even bank above in R0, the odd bank below in MX, about 110 um apart.
set faults {}
set widths {}
dict for {pair sides} $srams {
  set even [dict get $sides even]
  set odd [dict get $sides odd]
  if {[$even getOrient] ne "R0" || [$odd getOrient] ne "MX"} {
    lappend faults "pair $pair is [$even getOrient] over [$odd getOrient]"
  }
  set channel [microns [expr {[[$even getBBox] yMin] - [[$odd getBBox] yMax]}]]
  lappend widths [format %.2f $channel]
  if {$channel < [lindex $pin_channel_range 0] || $channel > [lindex $pin_channel_range 1]} {
    lappend faults [format "pair %d channel %.2f um" $pair $channel]
  }
  if {[[$even getBBox] xMin] != [[$odd getBBox] xMin]} {
    lappend faults "pair $pair strips are not aligned"
  }
}
verdict sram_orientation [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults ", "] : "8 pairs R0 over MX, channels [lsort -unique $widths] um"}]

# KEEP-OUTS
# No cell within 2 um of a macro, and every cell of a bank pair inside its own pin channel.
set bloat [expr {round($keep_out * [$block getDbUnitsPerMicron]) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set zone [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] [expr {[$box xMax] + $bloat}] \
    [expr {[$box yMax] + $bloat}]]
  foreach cell $cells {
    if {[overlaps [$cell getBBox] {*}$zone]} { lappend intruders "[$cell getName] at [$inst getName]" }
  }
}
verdict macro_keep_out [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $keep_out um of a macro"}]

set strays {}
set members 0
foreach cell $cells {
  if {![regexp {^u_bank([0-7])\W} [$cell getName] -> pair]} continue
  incr members
  set upper [[dict get $srams $pair even] getBBox]
  set lower [[dict get $srams $pair odd] getBBox]
  set box [$cell getBBox]
  if {[$box xMin] < [$upper xMin] || [$box xMax] > [$upper xMax] || [$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin]} {
    lappend strays [$cell getName]
  }
}
verdict bank_channels [expr {$members > 0 && ![llength $strays]}] \
  [expr {[llength $strays] ? "[llength $strays] of $members bank cells outside their channel, first [lindex $strays 0]" : "$members bank cells in their own channels"}]

# PINS
set die_box $die
set misplaced {}
set unplaced {}
set corridor_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {[$box yMin] <= [$die yMin]} { set side south }
  set wanted ""
  foreach {pattern edge} $pin_sides {
    if {[regexp $pattern $name]} { set wanted $edge; break }
  }
  if {$wanted eq "" || $side ne $wanted} { lappend misplaced "$name on '$side', wanted '$wanted'" }
  if {[string match snap_* $name] && ([$box xMin] <= $cluster_east || [$box xMax] >= $field_west)} {
    lappend corridor_faults $name
  }
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set pin_layer $name [[$box getTechLayer] getName]
}
verdict pins_placed [expr {![llength $unplaced]}] \
  [expr {[llength $unplaced] ? "[llength $unplaced] ports without a pin, first [lindex $unplaced 0]" : "every port has a pin"}]
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "every port on its edge"}]
verdict snapshot_corridor [expr {![llength $corridor_faults]}] \
  [expr {[llength $corridor_faults] ? "[llength $corridor_faults] snapshot pins outside the corridor, first [lindex $corridor_faults 0]" : "snapshot pins between the cluster and the memory field"}]

# SNAPSHOT ORDER
# Bit 0 at the west and every bit of snap_out straight above the same bit of snap_in.
set order_faults {}
for {set i 0} {$i < 81} {incr i} {
  set in "snap_in\[$i\]"
  set out "snap_out\[$i\]"
  if {![dict exists $pin_x $in] || ![dict exists $pin_x $out]} {
    lappend order_faults "bit $i has no pin"
    continue
  }
  if {[dict get $pin_x $in] != [dict get $pin_x $out]} { lappend order_faults "bit $i in and out not aligned" }
  if {$i > 0 && [dict exists $pin_x "snap_in\[[expr {$i - 1}]\]"] &&
      [dict get $pin_x $in] <= [dict get $pin_x "snap_in\[[expr {$i - 1}]\]"]} {
    lappend order_faults "snap_in bit $i not east of bit [expr {$i - 1}]"
  }
  if {$i > 0 && [dict exists $pin_x "snap_out\[[expr {$i - 1}]\]"] &&
      [dict get $pin_x $out] <= [dict get $pin_x "snap_out\[[expr {$i - 1}]\]"]} {
    lappend order_faults "snap_out bit $i not east of bit [expr {$i - 1}]"
  }
}
verdict snapshot_order [expr {![llength $order_faults]}] \
  [expr {[llength $order_faults] ? "[llength $order_faults] faults, first [lindex $order_faults 0]" : "bits 0 to 80 west to east on both edges, aligned"}]

# ROUTING LAYERS
# Ports and signal wires stay on Metal5 or below, and global routing was given no layer above it.
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high {}
dict for {name layer} $pin_layer {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend high "port $name on $layer" }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high "net [$net getName] on [$layer getName]"
      break
    }
  }
}
set guide_layers {}
if {[info exists ::env(TOP_GUIDES)]} {
  set guides [open $::env(TOP_GUIDES)]
  while {[gets $guides line] >= 0} {
    if {[llength $line] == 5} { dict set guide_layers [lindex $line 4] 1 }
  }
  close $guides
  foreach layer [dict keys $guide_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend high "global route on $layer" }
  }
}
verdict routing_layers [expr {![llength $high] && [dict size $guide_layers] > 0}] \
  [expr {[llength $high] ? "[llength $high] faults, first [lindex $high 0]" : \
    ([dict size $guide_layers] ? "signals on [lsort [dict keys $guide_layers]]" : "no global route guides to read")}]

# POWER GRID
# Supplies on TopMetal1 and TopMetal2 only as pins; TopMetal2 lines over 5 um wide keep 5 um apart where they run
# side by side; every SRAM has a Metal5 VDD strap in its VDD band and in its VDDARRAY band.
set supply_pins {}
set tm2 {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set supply_pins [[$box getTechLayer] getName] 1 }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend tm2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
    }
  }
}
set supply_faults {}
foreach layer [dict keys $supply_pins] {
  if {$layer ni $supply_layers} { lappend supply_faults "supply pin on $layer" }
}
if {![dict size $supply_pins]} { lappend supply_faults "no supply pins" }
set wide [expr {round($wide_line * [$block getDbUnitsPerMicron])}]
set apart [expr {round($wide_spacing * [$block getDbUnitsPerMicron])}]
set run [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
foreach a $tm2 {
  lassign $a ax1 ay1 ax2 ay2
  if {min($ax2 - $ax1, $ay2 - $ay1) <= $wide} continue
  foreach b $tm2 {
    if {$a eq $b} continue
    lassign $b bx1 by1 bx2 by2
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set side_run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set side_run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {($gap_y >= 0 && $gap_y < $apart && $side_run_x > $run) || ($gap_x >= 0 && $gap_x < $apart && $side_run_y > $run)} {
      lappend supply_faults [format "TopMetal2 line at %.1f um within %.1f um of another" [microns $ay1] $wide_spacing]
    }
  }
}
set unstrapped {}
set vdd [$block findNet VDD]
dict for {pair sides} $srams {
  dict for {side inst} $sides {
    set box [$inst getBBox]
    set bands {}
    foreach swire [$vdd getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5" ||
            ![overlaps $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        if {[$wire xMax] - [$wire xMin] < [$box getDX] / 2} continue
        if {[$inst getOrient] eq "MX"} {
          set low [microns [expr {[$box yMax] - [$wire yMax]}]]
          set high [microns [expr {[$box yMax] - [$wire yMin]}]]
        } else {
          set low [microns [expr {[$wire yMin] - [$box yMin]}]]
          set high [microns [expr {[$wire yMax] - [$box yMin]}]]
        }
        if {$low >= [lindex $vdd_band 0] && $high <= [lindex $vdd_band 1]} { dict set bands vdd 1 }
        if {$low >= [lindex $vddarray_band 0] && $high <= [lindex $vddarray_band 1]} { dict set bands vddarray 1 }
      }
    }
    if {[dict size $bands] != 2} { lappend unstrapped "[$inst getName] ([dict keys $bands])" }
  }
}
if {[llength $unstrapped]} { lappend supply_faults "[llength $unstrapped] SRAMs lack a band strap, first [lindex $unstrapped 0]" }
verdict power_grid [expr {![llength $supply_faults]}] \
  [expr {[llength $supply_faults] ? [join [lrange $supply_faults 0 2] ", "] : \
    "supply pins on [lsort [dict keys $supply_pins]], [llength $tm2] TopMetal2 lines spaced, 16 SRAMs strapped in both bands"}]

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers and flops to its scan_out port. Chains 0 to 7 pass
# through the partitions. Chains 8 to 10 hold clk flops and chain 11 the cfg_clk flops, at most 1,250 each, every
# top scan flop is in exactly one chain, and no chain ends on a reset synchronizer's first stage.
set chain_limit 1250
set top_chains {8 clk 9 clk 10 clk 11 cfg_clk}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } elseif {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The next element after a net: a flop's scan input, a partition's scan input or the scan_out port, found
# through buffers and inverters.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { lappend found [list port $index] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] getName] eq "rpk_channel" && [regexp {^scan_in\[(\d)\]$} $pin -> bit]} {
        lappend found [list partition $inst $bit]
      } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops $inst 0 }
}
set chain_faults {}
set chain_lengths {}
for {set index 0} {$index < 12} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  for {set step 0} {$step < 5000 && !$ended} {incr step} {
    if {$net eq "NULL"} { lappend chain_faults "chain $index is open after $length flops"; break }
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index has [llength $next] next elements after $length flops"
      break
    }
    lassign [lindex $next 0] kind what bit
    switch $kind {
      port {
        if {$what != $index} { lappend chain_faults "chain $index ends on scan_out\[$what\]" }
        set ended 1
      }
      partition {
        set net ""
        foreach iterm [$what getITerms] {
          if {[[$iterm getMTerm] getName] eq "scan_out\[$bit\]"} { set net [$iterm getNet] }
        }
        set last [$what getName]
        dict set clocks partition 1
      }
      flop {
        if {![dict exists $scan_flops $what] || [dict get $scan_flops $what]} {
          lappend chain_faults "chain $index meets [$what getName] a second time"
          break
        }
        dict set scan_flops $what 1
        incr length
        dict set clocks [clock_port $what] 1
        set last [$what getName]
        set net [[$what findITerm Q] getNet]
      }
    }
  }
  if {!$ended} continue
  lappend chain_lengths "$index:$length"
  if {[dict exists $top_chains $index]} {
    set wanted [dict get $top_chains $index]
    if {[dict keys $clocks] ne [list $wanted]} { lappend chain_faults "chain $index holds [dict keys $clocks], not $wanted alone" }
    if {$length > $chain_limit} { lappend chain_faults "chain $index has $length flops, over $chain_limit" }
  } elseif {[dict keys $clocks] ne {partition} || $length} {
    lappend chain_faults "chain $index holds [dict keys $clocks] and $length top flops, not its partition's chain alone"
  }
  if {[regexp {reset_sync\W+first_stage} $last]} { lappend chain_faults "chain $index ends on $last" }
}
set unchained 0
dict for {inst seen} $scan_flops { if {!$seen} { incr unchained } }
if {$unchained} { lappend chain_faults "$unchained scan flops in no chain" }
verdict scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first [lindex $chain_faults 0]" : \
    "12 chains, top flops per chain [join $chain_lengths {, }], every scan flop chained once"}]

puts "check_top_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
