# TARGETS
set utilization_target 58.0
set utilization_tolerance 2.0
set aspect_limit 1.05
set signal_top_layer Metal4
set supply_layer TopMetal1
set chain_count 2
set pin_sides {
  {^adc_data\[} west
  {^(band_i4|band_q4|band_i2|band_q2|reg_addr|reg_wdata|reg_rdata)\[} east
  {^(band_valid|reg_write|reg_read)$} east
  {^(clk|rst_n|band_enable|scan_en|test_mode)$} north
  {^(scan_in|scan_out)\[} north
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

read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]

# UTILIZATION
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f %% of the core, target %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]

# OUTLINE
set die [$block getDieArea]
set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
verdict outline [expr {$aspect <= $aspect_limit}] \
  [format "core %.2f x %.2f um, die %.2f x %.2f um, long side %.3f times the short one (limit %.2f)" \
    [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] \
    $aspect $aspect_limit]

# PIN SIDES AND LAYERS
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$type in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          lappend misplaced "$name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend misplaced "$name on [$layer getName]"
      }
      set side ""
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {[$box yMin] <= [$die yMin]} { set side south }
      set wanted ""
      foreach {pattern edge} $pin_sides {
        if {[regexp $pattern $name]} { set wanted $edge }
      }
      if {$wanted eq "" || $side ne $wanted} {
        lappend misplaced "$name on the [expr {$side eq "" ? "inside" : $side}] side, wanted [expr {$wanted eq "" ? "none" : $wanted}]"
      }
      incr checked
    }
  }
}
verdict pins [expr {$checked > 0 && ![llength $misplaced]}] \
  "$checked pin shapes, [llength $misplaced] off their side or layer [lrange $misplaced 0 9]"

# ROUTING LAYERS
set max_level [$block getMaxRoutingLayer]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
verdict routing_layers [expr {$max_level >= 1 && $max_level <= $top_level && $high_wires == 0}] \
  "signal routing up to level $max_level (limit $signal_top_layer, level $top_level), $high_wires nets wired above it"

# SCAN CHAINS
# Each chain is followed from its scan_in port through the scan data pin and output of every flop to its
# scan_out port, through the buffers and inverters that repair adds. Every flop must be a scan flop on
# exactly one chain.
set on_chain {}
set complete 0
set chain_faults {}
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scan_flops }
  if {[string match sg13g2_df* $master]} { incr plain_flops }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    lappend chain_faults "chain $index has no ports"
    continue
  }
  set net [$port_in getNet]
  set length 0
  while {$net ne "NULL" && [$port_out getNet] ne $net} {
    set next "NULL"
    set reached {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      lappend reached $current
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          if {$next ne "NULL"} { lappend chain_faults "chain $index forks at [$net getName]" }
          set next $load
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
          set output [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
          if {$output ne "NULL"} { lappend nets $output }
        }
      }
    }
    if {[$port_out getNet] in $reached} {
      break
    }
    if {$next eq "NULL" || [dict exists $on_chain [$next getId]]} {
      lappend chain_faults "chain $index breaks after $length flops at [$net getName]"
      set net "NULL"
      break
    }
    dict set on_chain [$next getId] $index
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$net ne "NULL"} {
    incr complete
    puts "scan chain $index: $length flops"
  }
}
verdict scan_chains [expr {$complete == $chain_count && ![llength $chain_faults] && $plain_flops == 0 && [dict size $on_chain] == $scan_flops}] \
  "$complete complete chains of $chain_count, [dict size $on_chain] of $scan_flops scan flops on them, $plain_flops flops without scan [lrange $chain_faults 0 4]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
