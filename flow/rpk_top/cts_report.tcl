source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_design $build/5_cts.odb

# CLOCK WIRES
# The kit's estimate for clock wires (2.49 ohm/um) made the wire-heavy taps 0.3 to 0.4 ns later than they came
# out routed, while the snapshot stations, whose short taps are mostly delay cells, came out as estimated. The
# stations, matched to the estimate, ended 0.40 ns after the routed mean (run R06). Metal4's figures put every
# tap within 0.12 ns of its routed latency, so the tree is built and matched with them.
set_wire_rc -clock -resistance 6.31424E-04 -capacitance 1.66454E-04
file mkdir $build/reports
estimate_parasitics -placement
set block [ord::get_db_block]

# TIMING
foreach corner {slow fast} {
  puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build/reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/reports/cts_hold_paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $build/reports/cts_hold_paths_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt

# CLOCK ARRIVALS
# Mean of early and late arrival at each clock pin. The register group is every top register; SRAM and
# partition clock pins are macros and are read alone.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
proc pin_latency {name corner} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $found clk $corner]]
}
set channel_latency {}
foreach corner {slow fast} file {rpk_channel_slow_1p08V_125C.lib rpk_channel_fast_1p32V_m40C.lib} {
  set liberty [open $channel_views/$file]
  set text [read $liberty]
  close $liberty
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> low
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> high
  dict set channel_latency $corner [expr {($low + $high) / 2}]
}

# Registers on port paths of clk: those the data inputs reach and those the data outputs are reached from.
set port_pins {}
set data_inputs [get_ports {adc*_data[*] rec_ready snap_in[*]}]
set data_outputs [get_ports {rec_data[*] rec_valid rec_last snap_out[*]}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set inst [$pin instance]
  foreach clock_pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[dict exists $registers clk $clock_pin]} { dict set port_pins $clock_pin 1 }
  }
}
set port_registers [dict keys $port_pins]

set summary [open $build/reports/cts_clocks.rpt w]
foreach corner {slow fast} {
  foreach clock {clk cfg_clk} {
    set values {}
    dict for {pin corners} [dict get $registers $clock] { lappend values [sta::time_sta_ui [dict get $corners $corner]] }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    set line [format "%s %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, farthest from the mean %.3f ns" \
      $corner $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
      [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]]
    puts $line
    puts $summary $line
  }
  set farthest 0.0
  foreach pin $port_registers {
    set latency [sta::time_sta_ui [dict get $registers clk $pin $corner]]
    set farthest [expr {max($farthest, abs($latency - [dict get $means clk $corner]))}]
  }
  set line [format "%s port registers: %d on paths to or from clk ports, farthest %.3f ns from the clk mean" \
    $corner [llength $port_registers] $farthest]
  puts $line
  puts $summary $line
  set offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend offsets [expr {[dict get $means clk $corner] - [pin_latency "[$inst getName]/A_CLK" $corner]}]
  }
  set line [format "%s SRAM: %d clock pins, ahead of the clk mean by %.3f to %.3f ns" $corner [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  puts $line
  puts $summary $line
  foreach band {0 1 2 3} {
    set latency [pin_latency u_channel$band/clk $corner]
    set line [format "%s u_channel%d: clock pin %.3f ns, registers at %.3f ns with the view's %.3f ns, %+.3f ns from the clk mean" \
      $corner $band $latency [expr {$latency + [dict get $channel_latency $corner]}] [dict get $channel_latency $corner] \
      [expr {$latency + [dict get $channel_latency $corner] - [dict get $means clk $corner]}]]
    puts $line
    puts $summary $line
  }
}
close $summary

# AREA
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
puts [format "cells: %d, %.0f um2" $cells $cell_area]

# CONGESTION
routing_resources
global_route -allow_congestion -congestion_iterations 5 -guide_file $build/reports/cts_route.guide \
  -congestion_report_file $build/reports/cts_congestion.rpt -verbose
