set build $::env(TOP_BUILD)
set work $build/eco_repair
set this_script [file normalize [info script]]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "stage"}]
set_thread_count $::env(THREADS)
file mkdir $work $build/reports

# ONE CORNER A SESSION
# The port budgets take as reference the register nearest the mean clock arrival over every corner of the
# session. With both corners loaded that is another register than sign-off picks with one corner a session, and
# the AXI inputs read 0.19 ns more hold slack at the fast corner than sign-off gives them (run R08). Every repair
# and report session therefore loads the libraries of one corner, and load.tcl, which defines both, is read with
# its corner commands held to that one.
proc load_corner {corner} {
  set ::eco_corner $corner
  rename ::define_corners ::eco_define_corners
  rename ::read_liberty ::eco_read_liberty
  proc ::define_corners {args} { ::eco_define_corners $::eco_corner }
  proc ::read_liberty {option corner file} {
    if {$corner eq $::eco_corner} { ::eco_read_liberty -corner $corner $file }
  }
  uplevel #0 [list source [file join [file dirname $::this_script] load.tcl]]
  rename ::define_corners {}
  rename ::read_liberty {}
  rename ::eco_define_corners ::define_corners
  rename ::eco_read_liberty ::read_liberty
}

# RC CORNERS
# Sign-off extracts with the kit's rules and the cut resistances of the kit's technology LEF, and scales the
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The database carries the cut resistances
# that setRC.tcl gives the estimates, a tenth of the LEF's, so the LEF's go back in before extraction.
proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set layer ""
  set cuts 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer [$tech findLayer $name] }
    if {[regexp {^\s*END\s} $line]} { set layer "" }
    if {$layer ni {"" NULL} && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
      incr cuts
    }
  }
  close $lef
  if {$cuts < 7} { error "eco_repair: $cuts cut resistances in the technology LEF, 7 expected" }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $prefix.spef]
    set scaled [open ${prefix}_$corner.spef w]
    set replaced 0
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        incr replaced
      }
      puts $scaled $line
    }
    close $nominal
    close $scaled
    if {$replaced != 1} { error "eco_repair: no capacitance unit of 1 PF in $prefix.spef" }
  }
  file delete $prefix.spef
}

# CONSTRAINTS ON THE WIRES
# The reference register of the port budgets is chosen when the constraints are read, so the wires are
# annotated first, as at sign-off.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/rpk_top.sdc
}

# REPORTS
proc report_line {label} {
  set scene [sta::find_scene $::eco_corner]
  set line [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  tee -variable checks -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set counts {slew 0 capacitance 0 fanout 0}
  set section ""
  foreach check [split $checks \n] {
    regexp {^max (slew|capacitance|fanout)\s*$} $check -> section
    if {$section ne "" && [string match "*(VIOLATED)*" $check]} { dict incr counts $section }
  }
  set budgets ""
  if {$::eco_corner eq "slow" && $::env(SIGNOFF_MODE) eq "func"} {
    set late [late_partition_pins 0.0]
    set budgets "; [llength $late] partition pins over their budgets"
    foreach entry [lrange [lsort -real -index 1 $late] 0 2] {
      append budgets [format " (%s by %.3f ns)" [get_full_name [lindex $entry 0]] [expr {-[lindex $entry 1]}]]
    }
  }
  puts "$line; [dict get $counts slew] slew, [dict get $counts capacitance] capacitance, [dict get $counts fanout] fanout misses$budgets"
}

proc report_files {base} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${base}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${base}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.rpt
}

# NET CHANGES
# A net whose pins changed in name, cell, place or orientation loses its wires and is routed again.
proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# Nets that detailed routing left with markers, from its report.
proc marked_nets {report} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} { dict set nets $name 1 }
    }
  }
  close $file
  return [dict keys $nets]
}

# DRIVERS OVER THEIR LIMITS
# repair_design estimates every net that it looks at, and a net that runs around the SRAM strips reads under
# its limit on its Steiner estimate however its extracted wire reads, so such nets kept their capacitance and
# slew misses through two passes (run R08). The driver of every net over its limit on the extracted wires is
# therefore sized up one step first, where its cell comes in a larger size.
#
# A cell inside its limits can still drive a long wire at a slow edge on a path that repair_timing leaves alone:
# the worst path of run R12 had a nand3_1 driving 0.109 pF at 1.485 ns of slew, and that of run R14 an o21ai_1
# driving 0.091 pF at 1.382 ns, 1.12 ns of the path, at +0.097 ns where the estimate that repair judged read
# +0.127 ns, above its margin. In run R14 the packer's band_enable[3] register also drove 0.181 pF at 0.934 ns
# towards u_channel3, 0.42 ns later at the partition pin than in run R12. So every driver whose output edge at
# the slow corner is slower than slow_edge on a path within near_slack of failing is sized up one step as well.
# Neither gate comes in a larger size, so a driver without one gets an sg13g2_buf_4 beside it for its loads
# beyond far_load, or for all of them.
set slow_edge 0.8
set near_slack 0.5
set far_load 50.0

# PARTITION BUDGETS
# The top's slack at a partition pin counts the partition's timing view, and can read more room than the
# budget that the partition was built to. In run R17 band_enable of u_channel3 arrived 0.233 ns after its
# budget, the packer's band_enable[3] register drove 0.189 pF at 1.19 ns of slew on its way, and the rule above
# passed that register over for a top slack of over 0.5 ns. In the next build adc_data[16] of u_channel1 came
# 0.066 ns late behind an input buffer sg13g2_buf_1 and a pin buffer sg13g2_buf_4 driving 0.141 pF, neither of
# them slow. In run R19 the band outputs of u_channel2 kept 0.003 ns of their budget, where the top of run R17
# left 0.196 ns. So every driver on the worst path through a partition pin that keeps less than budget_margin of
# its budget is sized up one step as well, and a slow one without a larger size is buffered. A budget counts
# from the partition's reference register, whose clock arrival behind the top's tree its view states, and is
# judged as the hand-off's budget table judges it: an input from the early clock arrival at the partition's clk
# pin, an output from the late one, against the period less the setup uncertainty.
set budget_margin 0.1

proc setup_uncertainty {} {
  if {[info exists ::setup_uncertainty]} { return $::setup_uncertainty }
  set file $::work/uncertainty_$::eco_corner.sdc
  write_sdc -no_timestamp $file
  set source [open $file]
  set constraints [read $source]
  close $source
  file delete $file
  if {![regexp {\nset_clock_uncertainty -setup (\S+) clk\n} $constraints -> ::setup_uncertainty]} {
    error "eco_repair: no setup uncertainty on clk in the top's constraints"
  }
  return $::setup_uncertainty
}

proc late_partition_pins {required_margin} {
  source constraints/rpk_channel_budgets.tcl
  set reference [open $::channel_views/rpk_channel_slow_1p08V_125C.reference]
  lassign [gets $reference] - latency
  close $reference
  if {![string is double -strict $latency]} {
    error "eco_repair: no reference arrivals in the partition's view"
  }
  set period [get_property [get_clocks clk] period]
  set uncertainty [setup_uncertainty]
  set late {}
  foreach inst [get_cells -filter "ref_name == rpk_channel" *] {
    set clock_pin [get_pins [get_full_name $inst]/clk]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set clock_early [get_property $clock_pin arrival_min_rise]
    foreach pin [get_pins -of_objects $inst] {
      set name [get_property $pin lib_pin_name]
      if {![dict exists $own_budgets(func) $name]} continue
      lassign [dict get $own_budgets(func) $name] direction high
      if {$high eq "none"} continue
      if {$direction eq "input"} {
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {$arrival > 1e3} continue
        set margin [expr {$high + $latency - ($arrival - $clock_early)}]
      } else {
        set required 1e30
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_max_$edge]
          set slack [get_property $pin slack_max_$edge]
          if {abs($arrival) < 1e3 && [string is double -strict $slack] && abs($slack) < 1e3} {
            set required [expr {min($required, $arrival + $slack)}]
          }
        }
        if {$required > 1e3} continue
        set margin [expr {$high - $latency - ($period - $uncertainty - ($required - $clock_late))}]
      }
      if {$margin < $required_margin} { lappend late [list $pin $margin] }
    }
  }
  return $late
}

proc size_up_drivers {} {
  tee -variable checks -quiet {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach line [split $checks \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  set over_limits [dict size $drivers]

  set slow 0
  set slow_drivers {}
  foreach pin [get_pins -hierarchical -filter "direction==output" *] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::slow_edge} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $::near_slack} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    dict set slow_drivers [$inst getName] $iterm
    if {![dict exists $drivers [$inst getName]]} {
      dict set drivers [$inst getName] $inst
      incr slow
    }
  }
  set late [late_partition_pins $::budget_margin]
  set budget_drivers 0
  foreach entry $late {
    lassign $entry pin margin
    set through [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
    set path_end [lindex [find_timing_paths $through $pin -path_delay max] 0]
    if {$path_end eq ""} continue
    foreach point [get_property $path_end points] {
      set driver_pin [get_property $point pin]
      if {[get_property $driver_pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $driver_pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set slew [expr {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}]
      if {$slew > $::slow_edge} { dict set slow_drivers [$inst getName] $iterm }
      if {![dict exists $drivers [$inst getName]]} {
        dict set drivers [$inst getName] $inst
        incr budget_drivers
      }
    }
  }
  puts "eco_repair: [llength $late] partition pins within $::budget_margin ns of their budgets or over,\
 $budget_drivers more drivers on their paths"

  set sized 0
  set buffers {}
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(sg13g2_\w+)_(\d+)$} [$master getName] -> family size]} continue
    set larger {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[$candidate getName] in $::dont_use} continue
        if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> other] && $other > $size} { lappend larger [list $other $candidate] }
      }
    }
    if {[llength $larger]} {
      replace_cell [sta::find_instance $name] [[lindex [lsort -integer -index 0 $larger] 0 1] getName]
      incr sized
      continue
    }
    if {![dict exists $slow_drivers $name]} continue
    set driver [dict get $slow_drivers $name]
    lassign [$inst getLocation] x y
    set near {}
    set far {}
    foreach load [[$driver getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
      # Database names keep their brackets escaped, as get_pins wants them.
      lappend [expr {$distance > $::far_load ? "far" : "near"}] "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    if {![llength $far]} { set far $near }
    lappend buffers [list $far [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # insert_buffer stops with EST-0104 on the SPEF that the timing above was read from, so the buffers go in on
  # placement estimates, and the caller sets the parasitics up afresh.
  if {[llength $buffers]} { estimate_parasitics -placement }
  foreach buffer $buffers {
    lassign $buffer loads x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name slow_edge_buffer
  }
  puts "eco_repair: $over_limits drivers of nets over their limits and $slow slow drivers on near-critical paths, $sized sized up, [llength $buffers] buffered"
}

# DIODES OVER THE FANOUT LIMIT
# A diode counts as a load, and every antenna round puts one beside each gate that needed it on the wires of
# that round, so a net can end over its fanout limit with diodes that its final wires no longer need: net7108
# of run R14 carried 6 loads and 6 diodes, and check_antennas passed it with none of them. On each net over its
# limit, diodes are taken out one at a time, each only while check_antennas still passes the net, until the net
# is back at its limit. The names of the nets that lost a diode are returned.
proc prune_diodes {} {
  tee -variable checks -quiet {report_check_types -max_fanout -violators}
  set pruned {}
  foreach line [split $checks \n] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> name limit fanout]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set excess [expr {$fanout - $limit}]
    foreach iterm [$net getITerms] {
      if {$excess <= 0} break
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
      $iterm disconnect
      if {[check_antennas -net [$net getName]]} {
        $iterm connect $net
        continue
      }
      odb::dbInst_destroy $inst
      incr excess -1
      dict set pruned [$net getName] 1
    }
  }
  return [dict keys $pruned]
}

# NETS STILL OVER THE FANOUT LIMIT
# A net can need every diode that it has and still be over its limit: u_bank_xbar/net7097 of run R17 drove four
# nor2 gates in two groups 700 um apart and five diodes, one of them from the antenna round after pruning, whose
# new route ran 370 times the gate area on Metal2. Such a net is split. The half of its gates farthest from the
# driver, each with the diodes nearest to it, move behind an sg13g2_buf_4 that stands at the farthest gate that
# stays, so that the long wire hangs on the new buffer's output, whose diffusion protects it too. The names of
# the nets that were split are returned.
proc split_over_fanout {} {
  tee -variable checks -quiet {report_check_types -max_fanout -violators}
  set splits {}
  foreach line [split $checks \n] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> name limit fanout]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} continue
    set driver [sta::sta_to_db_pin $pin]
    if {$driver eq "NULL" || [$driver getNet] eq "NULL" || [[$driver getNet] getSigType] eq "CLOCK"} continue
    set net [$driver getNet]
    lassign [[$driver getInst] getLocation] x y
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lassign [$inst getLocation] load_x load_y
      # Database names keep their brackets escaped, as get_pins wants them.
      set load [list "[$inst getName]/[[$iterm getMTerm] getName]" $load_x $load_y]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $load
      } else {
        lappend gates [list [expr {abs($load_x - $x) + abs($load_y - $y)}] {*}$load]
      }
    }
    set stay [expr {[llength $gates] / 2}]
    if {$stay == 0} continue
    set gates [lsort -integer -index 0 $gates]
    set moved {}
    foreach gate [lrange $gates $stay end] { lappend moved [lindex $gate 1] }
    set loads $moved
    foreach diode $diodes {
      lassign $diode diode_name diode_x diode_y
      set nearest ""
      set best ""
      foreach gate $gates {
        lassign $gate - gate_name gate_x gate_y
        set distance [expr {abs($gate_x - $diode_x) + abs($gate_y - $diode_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $gate_name
        }
      }
      if {$nearest in $moved} { lappend loads $diode_name }
    }
    lassign [lindex $gates [expr {$stay - 1}]] - - buffer_x buffer_y
    lappend splits [list [$net getName] $loads [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]
  }
  if {[llength $splits]} { estimate_parasitics -placement }
  foreach split $splits {
    lassign $split - loads buffer_x buffer_y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $loads] -location [list $buffer_x $buffer_y] \
      -buffer_name fanout_split_buffer
  }
  return [lmap split $splits {lindex $split 0}]
}

# SLOW CLOCK PINS
# The tree builder hangs a register that stands apart from the others on an upper buffer of its tree. The
# crossbar's write-soon registers of bank units 4, 5 and 7 stand by their gates in the memory field, up to
# 367 um from the sg13g2_buf_8 that clocked them, and the clock pin of unit 7's saw 181 ps at typical against
# sign-off's 150 ps, 278 ps at slow (run R25's trial build). Every other register's clock pin saw at most
# 164 ps at slow. Each register or clock gate whose clock pin sees more than slow_clock_slew at slow on the
# extracted wires gets an sg13g2_buf_4 of its own beside it.
set slow_clock_slew 0.2

proc buffer_slow_clock_pins {} {
  set block [ord::get_db_block]
  set slow {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(s?dfr|s?dfb|dll|s?lgcp)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/CLK"
    set slew [get_property [get_pins $name] slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $::slow_clock_slew} continue
    lassign [$inst getLocation] x y
    lappend slow [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $slew]
  }
  set count 0
  foreach load $slow {
    lassign $load name x y slew
    puts [format "eco_repair: clock pin %s sees %.3f ns at slow" $name $slew]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name slow_clock_buffer$count -net_name slow_clock_net$count
    incr count
  }
  foreach net [$block getNets] {
    if {[string match slow_clock_net* [$net getName]]} { $net setSigType CLOCK }
  }
  return $count
}

# NEW CELLS ON ROUTED NETS
# The cells that an edit added are legalized with every other cell locked, the nets that the edit changed lose
# their wires, and the router and the antenna rounds follow. The caller starts the incremental global route
# before the edit.
proc route_edit {masters_before names label {cut 1}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set report $::work/${label}_drc.rpt
  detailed_route -or_seed 1 -verbose 1 -output_drc $report -droute_end_iter 20
  if {[llength [marked_nets $report]]} { error "eco_repair: markers left in $report" }
  antenna_rounds $label $cut
}

# Up to three rounds of diodes, each routed, and then the cut below for the gates that are still over the limit.
proc antenna_rounds {label {cut 1}} {
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    set report $::work/${label}_antenna_drc.rpt
    detailed_route -or_seed 1 -verbose 1 -output_drc $report -droute_end_iter 20
    if {[llength [marked_nets $report]]} { error "eco_repair: markers left in $report" }
  }
  set report $::work/${label}_antennas_left.rpt
  if {$cut && [check_antennas -report_file $report]} {
    set masters_before [cell_masters]
    global_route -start_incremental
    set names [cut_antenna_nets $report]
    puts "eco_repair: [llength $names] nets cut for their antennas: [join $names {, }]"
    route_edit $masters_before $names ${label}_cut 0
  }
}

# GATES THAT THE ANTENNA ROUNDS LEAVE OVER THE LIMIT
# A diode protects a gate only if the router joins it below the layer in question, and the router joins it
# wherever the net is nearest. In the first build with fixed pin diodes, reg_rdata0[19] ran 548 um from its pin
# buffer to one gate of the register bridge, 256 times the gate area on Metal4, and three rounds that added 116
# diodes in all left it over the limit. Each gate still over the limit after the rounds gets an sg13g2_buf_4
# halfway between it and its driver, which halves the wire that the gate sees. The names of the nets that were
# cut are returned.
proc cut_antenna_nets {report} {
  set block [ord::get_db_block]
  set cuts {}
  set file [open $report]
  set net ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {![regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} continue
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} { set db_net [$block findNet [string map {\\ {}} $net]] }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$db_net eq "NULL" || $inst eq "NULL"} { error "eco_repair: no net $net or gate $inst_name in $report" }
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getBBox] }
    }
    foreach bterm [$db_net getBTerms] { set driver [$bterm getBBox] }
    if {$driver eq ""} { error "eco_repair: net $net has no driver" }
    set gate [[$inst findITerm $pin_name] getBBox]
    set x [ord::dbu_to_microns [expr {([$driver xMin] + [$driver xMax] + [$gate xMin] + [$gate xMax]) / 4}]]
    set y [ord::dbu_to_microns [expr {([$driver yMin] + [$driver yMax] + [$gate yMin] + [$gate yMax]) / 4}]]
    lappend cuts [list [$db_net getName] "[$inst getName]/$pin_name" $x $y]
  }
  close $file
  if {[llength $cuts]} { estimate_parasitics -placement }
  foreach cut $cuts {
    lassign $cut - load x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $load] -location [list $x $y] \
      -buffer_name antenna_cut_buffer
  }
  return [lsort -unique [lmap cut $cuts {lindex $cut 0}]]
}

# STEPS
switch $step {
  extract {
    # Extraction needs no timing libraries. Its session writes nothing but the SPEF.
    read_db $::env(ECO_DB)
    extract_corners $::env(ECO_SPEF)
  }

  report {
    load_corner $::env(ECO_CORNER)
    read_db $::env(ECO_DB)
    read_spef $::env(ECO_SPEF)_$::env(ECO_CORNER).spef
    read_constraints
    report_line "$::env(ECO_LABEL) $::env(SIGNOFF_MODE) $::env(ECO_CORNER)"
    report_files $work/$::env(ECO_LABEL)_$::env(SIGNOFF_MODE)_$::env(ECO_CORNER)
  }

  repair {
    set corner $::env(ECO_CORNER)
    set label $::env(ECO_LABEL)
    load_corner $corner
    read_db $::env(ECO_DB)
    source $platform_dir/setRC.tcl
    set block [ord::get_db_block]

    # ESTIMATES
    # The placement estimate models every net that repair touches, even one that it then leaves as it was, and
    # the SPEF stands for the rest. Against the slow SPEF the estimate gave long nets too little capacitance (a
    # median of 1.18 and an 80th percentile of 1.58 times over the 1,282 nets estimated at 100 to 200 fF, run
    # R08), and repair stopped on a setup slack of +0.105 ns that read -0.791 ns once extracted. The estimate's
    # capacitance is therefore scaled by 1.5 at the slow corner, and by the corner's own 0.88 at the fast one,
    # where a low estimate only adds hold delay.
    set scene [sta::find_scene $corner]
    set wire_scale [dict get {slow 1.5 fast 0.88} $corner]
    set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
      -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $wire_scale}]
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)_$corner.spef
    read_constraints
    set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    set_dont_use $dont_use
    report_line "$label start func $corner"

    # REPAIR
    # Setup is repaired at the slow corner, hold at each corner in its own session. Design and hold repair run
    # with the test controls free, so that the scan paths of the shift mode are repaired too. The resizer puts
    # repeaters of the nets that cross the partition cluster over the partitions, and legalization then moves
    # them up to 0.5 mm to the corridor's edge (run R08), so repair runs a second time on the legal places
    # when the first one changed anything.
    set nets_before [net_state]
    set masters_before [cell_masters]

    # Drivers over their limits on the extracted wires. The resizer's parasitics are set up afresh after the
    # swaps, or repair_design stops with EST-0104.
    if {$corner eq "slow"} {
      buffer_slow_clock_pins
      size_up_drivers
      estimate_parasitics -placement
      read_spef $::env(ECO_SPEF)_$corner.spef
    }
    for {set round 1} {$round <= 2} {incr round} {
      set masters_round [cell_masters]
      if {$corner eq "slow"} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_design -slew_margin 20 -cap_margin 20
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        repair_timing -setup -setup_margin 0.1 -repair_tns 100
        remove_rebuffer_chains
      }
      unset_case_analysis [get_ports {scan_en test_mode}]
      repair_timing -hold -hold_margin 0.08
      set_case_analysis 0 [get_ports {scan_en test_mode}]

      # Unchanged cells are locked while the new and resized ones are legalized, so that no routed cell moves.
      set locked {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      detailed_placement
      foreach inst $locked { $inst setPlacementStatus PLACED }
      report_line "$label round $round func $corner (placement estimates on changed nets)"
      if {[cell_masters] eq $masters_round} break
    }
    check_placement -verbose

    # CHANGED NETS
    # The resizer drops the wires of the nets that it splits, and the rest lose theirs here. A fresh session's
    # incremental global route knows no net that was made before it started, so global routing runs whole and
    # gives guides to the nets without wires; routed nets keep their wires.
    set changed 0
    set unrouted 0
    dict for {name pins} [net_state] {
      if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
      incr changed
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
    puts "eco_repair: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $changed nets changed, $unrouted of them unrouted here"
    routing_resources

    # Global routing takes the tracks of the routed wires out of its capacity, and the layer adjustments, which
    # stand for wires that are still to come, would take them a second time. In the first build with fixed pin
    # diodes that left no capacity in the corridor beside the packer, and six nets of the first slow pass, the
    # packer's band_enable[3] among them, went round the west partitions through the cluster's plain channel,
    # 2 mm longer than their 0.4 to 1.3 mm spans. The nets that are routed anew therefore see every free track.
    foreach layer {Metal2 Metal3 Metal4 Metal5} { set_global_routing_layer_adjustment $layer 0 }
    global_route -congestion_iterations 30 -allow_congestion -verbose \
      -congestion_report_file $work/${label}_congestion.rpt

    # DETAILED ROUTE
    # Nets left with markers are routed again alone, as in the route ECO stage.
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set report $work/${label}_drc.rpt
    detailed_route -or_seed 1 -verbose 1 -output_drc $report -droute_end_iter 30
    for {set round 1} {$round <= 3} {incr round} {
      set names [marked_nets $report]
      if {![llength $names]} break
      puts "eco_repair: round $round, [llength $names] nets with markers: [join $names {, }]"
      global_route -start_incremental
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "eco_repair: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      global_route -end_incremental
      set report $work/${label}_drc_$round.rpt
      detailed_route -or_seed 1 -verbose 1 -output_drc $report -droute_end_iter 20
    }
    if {[llength [marked_nets $report]]} { error "eco_repair: markers left in $report" }

    # ANTENNAS
    antenna_rounds $label

    # The kit's antenna deck, with a diode counted only where it is joined at the layer in question, read one
    # gate of run R14 at 208 against the limit of 200, which check_antennas passed. The last session therefore
    # adds the diodes that a margin of 20% asks for, whether or not check_antennas fails.
    if {$::env(ECO_LAST)} {
      set cells [llength [$block getInsts]]
      repair_antennas sg13g2_antennanp -ratio_margin 20
      puts "eco_repair: [expr {[llength [$block getInsts]] - $cells}] diodes for the antenna margin"
      if {[llength [$block getInsts]] > $cells} {
        set report $work/${label}_margin_drc.rpt
        detailed_route -or_seed 1 -verbose 1 -output_drc $report -droute_end_iter 20
        if {[llength [marked_nets $report]]} { error "eco_repair: markers left in $report" }
      }
    }

    # The last session takes the spare diodes off and routes the nets that lost one again without its branch.
    # The slow passes leave their diodes, since the next pass's repair_design mends the fanout.
    set pruned {}
    if {$::env(ECO_LAST)} { set pruned [prune_diodes] }
    puts "eco_repair: diodes taken off [llength $pruned] nets over their fanout limit"
    if {[llength $pruned]} {
      global_route -start_incremental
      foreach name $pruned {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
      global_route -end_incremental
      set report $work/${label}_pruned_drc.rpt
      detailed_route -or_seed 1 -verbose 1 -output_drc $report -droute_end_iter 20
      if {[llength [marked_nets $report]]} { error "eco_repair: markers left in $report" }

      # A net routed again without a diode can break the rule on its new wires, as u_bank_xbar/net7097 did at
      # 346 over Metal2 in run R16, so the antenna rounds run once more, and a gate that needs a diode gets it.
      antenna_rounds ${label}_pruned
    }

    # The last session splits the nets that are still over their fanout limit, and routes them again.
    if {$::env(ECO_LAST)} {
      set masters_before [cell_masters]
      global_route -start_incremental
      set split [split_over_fanout]
      puts "eco_repair: [llength $split] nets over their fanout limit split: [join $split {, }]"
      if {[llength $split]} {
        route_edit $masters_before $split ${label}_split
      } else {
        global_route -end_incremental
      }
      tee -variable checks -quiet {report_check_types -max_fanout -violators}
      set over {}
      foreach line [split $checks \n] {
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> name limit fanout]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin]} {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
        }
        lappend over "$name ($fanout)"
      }
      puts "eco_repair: [llength $over] signal nets over their fanout limit left: [join $over {, }]"
    }

    # A slow pass may leave a violation, since every later session runs the antenna rounds again over every net.
    if {[check_antennas -report_file $work/${label}_antennas.rpt]} {
      if {$::env(ECO_LAST)} { error "eco_repair: antenna violations left, see $work/${label}_antennas.rpt" }
      puts "eco_repair: antenna violations left for the next pass, see $work/${label}_antennas.rpt"
    }
    global_connect
    check_placement -verbose
    write_db $::env(ECO_OUT)
  }

  stage {
    # Each step runs as a session of its own, logged beside this stage's log.
    proc run_step {name step args} {
      set log $::work/$name.log
      if {[catch {exec env ECO_STEP=$step {*}$args openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $log $::this_script >/dev/null 2>@1} message]} {
        error "eco_repair: step $name failed ($message), see $log"
      }
      set file [open $log]
      set lines {}
      while {[gets $file line] >= 0} {
        if {[string match "* setup WNS *" $line] || [string match "eco_repair: *" $line]} {
          puts $line
          lappend ::summary $line
          lappend lines $line
        }
      }
      close $file
      return $lines
    }

    proc report_all {label db spef} {
      foreach mode {func shift} {
        foreach corner {slow fast} {
          run_step ${label}_${mode}_$corner report ECO_DB=$db ECO_SPEF=$spef ECO_CORNER=$corner ECO_LABEL=$label \
            SIGNOFF_MODE=$mode
        }
      }
    }

    # PARASITICS OF THE ROUTED DATABASE
    # extract_parasitics rewrites the wire of every net into paths ordered from the driver, and the detailed
    # router reads such a path back with segments between points that are not neighbours: a repair that
    # extracted and routed in one session stopped with 122 DRT-1010 errors (run R08). Every extraction here
    # runs in a session that routes nothing and writes no database.
    set summary {}
    set db $build/5_3_eco.odb
    set spef $work/before
    run_step extract_before extract ECO_DB=$db ECO_SPEF=$spef
    report_all before $db $spef

    # SLOW CORNER: DESIGN, SETUP AND HOLD
    # Each pass repairs on the wires that the one before routed. Another pass follows while setup misses and
    # the pass before gained on it, or while the slew and capacitance misses and the partition pins over their
    # budgets fell. The fanout misses of the clock tree's root buffers are not repair's.
    set last {}
    for {set pass 1} {$pass <= 3} {incr pass} {
      run_step slow_pass_$pass repair ECO_DB=$db ECO_SPEF=$spef ECO_CORNER=slow ECO_LABEL=slow_pass_$pass \
        ECO_OUT=$work/5_4_slow_$pass.odb SIGNOFF_MODE=func ECO_LAST=0
      set db $work/5_4_slow_$pass.odb
      set spef $work/slow_$pass
      run_step extract_slow_$pass extract ECO_DB=$db ECO_SPEF=$spef
      set line [lindex [run_step slow_${pass}_func_slow report ECO_DB=$db ECO_SPEF=$spef ECO_CORNER=slow \
        ECO_LABEL=slow_$pass SIGNOFF_MODE=func] 0]
      if {![regexp {setup WNS (\S+) ns, TNS (\S+) ns.*; (\d+) slew, (\d+) capacitance.*; (\d+) partition pins over} \
          $line -> wns tns slews caps budgets]} {
        error "eco_repair: no figures in the report of pass $pass"
      }
      set misses [expr {$slews + $caps + $budgets}]
      if {$wns >= 0 && $misses == 0} break
      if {[llength $last]} {
        lassign $last last_tns last_misses
        if {!($wns < 0 && $tns > $last_tns) && $misses >= $last_misses} break
      }
      set last [list $tns $misses]
    }

    # FAST CORNER: HOLD
    set output $build/5_4_repair.odb
    run_step fast_pass repair ECO_DB=$db ECO_SPEF=$spef ECO_CORNER=fast ECO_LABEL=fast_pass ECO_OUT=$output \
      SIGNOFF_MODE=func ECO_LAST=1
    run_step extract_after extract ECO_DB=$output ECO_SPEF=$work/after
    report_all after $output $work/after

    set table [open $build/reports/eco_repair.rpt w]
    puts $table [join $summary \n]
    close $table
  }
}
