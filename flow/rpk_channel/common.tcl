# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(CHANNEL_BUILD)
if {![info exists corners]} {
  set corners {slow_1p08V_125C fast_1p32V_m40C}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
}
file mkdir $build/reports

# CONSTRAINTS
# A get_* that matches nothing is only a warning in OpenSTA, so the log of the read is searched and the
# stage stops on any warning.
proc read_constraints {{open_scan_allowed 0}} {
  tee -variable log -quiet [list read_sdc $::env(CHANNEL_SDC)]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $log]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading $::env(CHANNEL_SDC):\n[join $warnings \n]"
  }
  check_constraints $open_scan_allowed
  source $::platform/setRC.tcl
}

# check_setup stops the stage on an unconstrained endpoint, a missing port delay or an unclocked register.
# Until the chains are stitched after global placement, the open scan data and enable pins of the scan
# flops are the only endpoints allowed to stay unconstrained.
proc check_constraints {open_scan_allowed} {
  set clean [tee -variable report -quiet {check_setup -verbose}]
  set block [ord::get_db_block]
  set faults {}
  set open_scan 0
  set heading ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set iterm "NULL"
    if {$open_scan_allowed && [string match "*unconstrained endpoints*" $heading]
        && [regexp {^(.+)/(SCD|SCE)$} $name -> inst_name pin_name]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst ne "NULL"} { set iterm [$inst findITerm $pin_name] }
    }
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open_scan
    } else {
      lappend faults "$heading $name"
    }
  }
  if {!$clean && ($open_scan == 0 || [llength $faults])} {
    error "constraints: check_setup failed\n[join [lrange $faults 0 49] \n]"
  }
  puts "constraints: check_setup clean apart from $open_scan open scan pins"
}

# MACROS
# Every block instance must be fixed inside the core, on the site and row grid, with a legal orientation and
# no overlap. The partition holds none today, so this guards later additions.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin_x [$core xMin]
  set origin_y [[$row getBBox] yMin]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - $origin_x) % [$site getWidth] || ([$box yMin] - $origin_y) % [$site getHeight]} {
      lappend faults "$name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  puts "macros: [expr {[llength $boxes] / 2}] checked"
  if {[llength $faults]} {
    error "macros: illegal placement\n[join $faults \n]"
  }
}

# SUPPLIES
# Every supply pin of every cell must be on its net, and the grid must reach its pins. Cells reach the rails
# only once they are legalized, so before that the grid is checked on its own (floorplanning).
proc check_supplies {{cells_legal 0}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins not on their supply net, first [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    if {$cells_legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every supply pin connected, grid checked"
}

# PINS
# Pins are found by name pattern and held to their edge: the ADC inputs west, the band outputs and the
# register port east, clock, reset, band enable and test north. The east pins stay in the southern half,
# which the mirrored south row turns to the middle of the cluster, next to the corridor registers.
proc place_channel_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
  set west {}
  set east {}
  set north {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match adc_data* $name]} {
      lappend west $name
    } elseif {[regexp {^(band_[iq][24]|band_valid|reg_)} $name]} {
      lappend east $name
    } else {
      lappend north $name
    }
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:0-[expr {$height / 2}]
  set_io_pin_constraint -pin_names $north -region top:*
  place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96
}

# SLACK AND ELECTRICAL SUMMARY
# Each stage from the clock tree on writes its slack at every loaded corner, the electrical misses and the
# clock nets' largest fanout to reports/STAGE_summary.txt.
proc report_slack_summary {stage} {
  set summary [open $::build/reports/${stage}_summary.txt w]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      puts $summary [format "%-32s %8.3f ns" "${name}_wns_$corner" [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
      puts $summary [format "%-32s %8.3f ns" "${name}_tns_$corner" [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  foreach check {max_slew max_capacitance max_fanout} {
    tee -variable report -quiet [list report_check_types -violators -$check]
    set count [regexp -all -line {\(VIOLATED\)$} $report]
    puts $summary [format "%-32s %8d" "${check}_violations" $count]
  }
  set clock_nets 0
  set clock_fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set loads [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    set clock_fanout [expr {max($clock_fanout, $loads)}]
  }
  puts $summary [format "%-32s %8d" clock_nets $clock_nets]
  puts $summary [format "%-32s %8d" clock_fanout_max $clock_fanout]
  close $summary
  puts [read [open $::build/reports/${stage}_summary.txt]]
}
