source [file join [file dirname [info script]] common.tcl]
set step $::env(HANDOFF_READ_STEP)
set views $::env(HANDOFF_BUILD)
set work $::env(HANDOFF_WORK)
set levels {rpk_channel rpk_top}
file mkdir $work [file dirname $::env(HANDOFF_OUT)]
set report [open $::env(HANDOFF_OUT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc slack_or_none {object side} {
  set slack [get_property $object slack_$side]
  if {[string is double -strict $slack] && abs($slack) < 1e3} { return [format %.6f $slack] }
  return none
}

proc read_lefs {level} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::sram_master.lef
  if {$level eq "rpk_top"} { read_lef $::views/lef/rpk_channel.lef }
}

# ABSTRACTS
# Both abstracts are read with the kit's technology LEF. The pin names of each go to the work folder, where
# the netlist and Liberty steps compare theirs.
if {$step eq "lef"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  foreach level $levels {
    read_lef $views/lef/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} { error "read: $views/lef/$level.lef holds no macro $level" }
    set signals {}
    set signal_layers {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set layers {}
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set layers [[$box getTechLayer] getName] 1
          incr shapes
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] [join [dict keys $layers] /] x$shapes"
      } else {
        lappend signals [$mterm getName]
        foreach layer [dict keys $layers] { dict set signal_layers $layer 1 }
      }
    }
    set blocked {}
    foreach box [$master getObstructions] { dict set blocked [[$box getTechLayer] getName] 1 }
    if {![llength $signals] || [llength $supplies] != 2 || ![dict size $blocked]} {
      error "read: $level abstract has [llength $signals] signal pins, [llength $supplies] supply pins and\
        [dict size $blocked] blocked layers"
    }
    set names [open $work/pins_${level}_lef.txt w]
    puts $names [join [lsort $signals] \n]
    close $names
    say [format "lef %s.lef: macro %s, class %s, %.3f x %.3f um, %d signal pins on %s, supply pins %s,\
      obstructions on %s" $level $level [$master getType] [ord::dbu_to_microns [$master getWidth]] \
      [ord::dbu_to_microns [$master getHeight]] [llength $signals] [join [lsort [dict keys $signal_layers]] /] \
      [join $supplies ", "] [join [dict keys $blocked] /]]
  }
}

# NETLISTS
# Each netlist is linked against the kit's, the SRAM's and the partition's abstracts. The ports must be the
# abstract's pins, and in the netlist with supplies every supply pin of every instance must be connected.
if {$step eq "netlist"} {
  set level $::env(HANDOFF_LEVEL)
  set variant $::env(HANDOFF_VARIANT)
  read_lefs $level
  set netlist $views/verilog/$level[expr {$variant eq "pg" ? ".pg" : ""}].v
  read_verilog $netlist
  link_design $level
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] { lappend ports [$bterm getName] }
  if {$variant eq "pg"} {
    foreach supply {VDD VSS} {
      if {$supply ni $ports} { error "read: $netlist has no port $supply" }
    }
    set ports [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]
  }
  set names [open $work/pins_${level}_lef.txt]
  set pins [split [read -nonewline $names] \n]
  close $names
  set faults {}
  if {[lsort $ports] ne $pins} { lappend faults "the ports of $netlist differ from the pins of $level.lef" }
  set supply_pins 0
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {$variant eq "pg" && [llength $open]} {
    lappend faults "[llength $open] supply pins open in $netlist, first [lrange $open 0 4]"
  }
  if {[llength $faults]} { error "read: [join $faults {; }]" }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict incr macros [[$inst getMaster] getName] }
  }
  set supplies "no supply connections"
  if {$variant eq "pg"} { set supplies "all $supply_pins supply pins of the instances connected" }
  set blocks [join [lmap {name count} $macros {string cat "$count $name"}] ", "]
  if {$blocks eq ""} { set blocks "no macros" }
  say [format "verilog %s: %d instances (%s), %d nets, %d signal ports as in the abstract, %s" \
    [file tail $netlist] [llength [$block getInsts]] $blocks [llength [$block getNets]] [llength $ports] $supplies]
}

# LIBERTY
# Each view is read, and its signal pins must be the abstract's. The supply pins must be pg_pin groups. The
# timing arc sets are counted by role.
if {$step eq "liberty"} {
  set faults {}
  foreach level $levels {
    set names [open $work/pins_${level}_lef.txt]
    set pins [split [read -nonewline $names] \n]
    close $names
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
      set lib_file $views/lib/${level}_$corner.lib
      read_liberty $lib_file
      set library [get_name [get_libs ${level}_$corner]]
      set cells [get_lib_cells -quiet $library/*]
      if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
        error "read: $lib_file holds [llength $cells] cells, expected $level alone"
      }
      set cell [lindex $cells 0]
      set signals {}
      foreach port [get_lib_pins $library/$level/*] {
        if {![$port is_bus] && ![$port is_pwr_gnd]} { lappend signals [get_name $port] }
      }
      if {[lsort $signals] ne $pins} { lappend faults "the pins of $lib_file differ from the pins of $level.lef" }
      set supplies {}
      foreach supply {VDD VSS} {
        set port [$cell find_liberty_port $supply]
        if {$port eq "NULL" || ![$port is_pwr_gnd]} {
          lappend faults "$lib_file has no pg_pin $supply"
        } else {
          lappend supplies $supply
        }
      }
      set roles {}
      foreach arcs [$cell timing_arc_sets] { dict incr roles [$arcs role] }
      say [format "lib %s: library %s, cell %s, %d signal pins as in the abstract, pg_pin %s, arc sets %s" \
        [file tail $lib_file] $library $level [llength $signals] [join $supplies /] \
        [join [lmap {role count} $roles {string cat "$count $role"}] ", "]]
    }
  }
  if {[llength $faults]} { error "read: [join $faults {; }]" }
}

# TIMING VIEWS ON THE NETLIST
# The netlist is timed with its SPEF and the hand-off SDC alone, and every port's slack and the worst slack
# must agree with the session that wrote the SDC from the flow's constraints on the database.
if {$step eq "timing"} {
  set level $::env(HANDOFF_LEVEL)
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set rc_corner [dict get {slow_1p08V_125C max typ_1p20V_25C nominal fast_1p32V_m40C min} $corner]
  read_corner_libraries $level $corner
  read_verilog $views/verilog/$level.v
  link_design $level
  read_parasitics $views/spef/${level}_$rc_corner.spef
  set sdc_file $views/sdc/${level}_${mode}_$corner.sdc
  sta::redirect_string_begin
  read_sdc $sdc_file
  set log [sta::redirect_string_end]
  if {[regexp -line {^.*(Warning|Error).*$} $log line]} { error "read: $sdc_file: $line" }

  set expected {}
  set record [open $::env(HANDOFF_SLACK_RECORD)]
  foreach line [split [read -nonewline $record] \n] {
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  close $record
  set found {}
  dict set found worst [lmap side {max min} {format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
  foreach object [get_ports *] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}} {
      dict set found [get_full_name $object] {constant constant}
    } else {
      dict set found [get_full_name $object] [list [slack_or_none $object max] [slack_or_none $object min]]
    }
  }
  if {[dict size $found] != [dict size $expected]} {
    error "read: [expr {[dict size $found] - 1}] ports in the netlist, [expr {[dict size $expected] - 1}] in the record"
  }
  set compared 0
  set worst_difference 0.0
  set faults {}
  dict for {key values} $expected {
    if {![dict exists $found $key]} {
      lappend faults "$key missing"
      continue
    }
    foreach want $values have [dict get $found $key] {
      incr compared
      if {![string is double -strict $want] || ![string is double -strict $have]} {
        if {$want ne $have} { lappend faults "$key: $have against $want" }
        continue
      }
      set difference [expr {abs($have - $want)}]
      set worst_difference [expr {max($worst_difference, $difference)}]
      if {$difference > 0.001} { lappend faults "$key: $have against $want" }
    }
  }
  if {[llength $faults]} { error "read: [llength $faults] slacks differ, first [lrange $faults 0 4]" }
  say [format "sdc %s with %s_%s.spef: %d slacks as on the database (largest difference %.4f ns), setup %s ns,\
    hold %s ns" [file tail $sdc_file] $level $rc_corner $compared $worst_difference {*}[dict get $found worst]]

  # The paths between clk and cfg_clk set how far the parent may let the two clock pins drift apart.
  if {$level eq "rpk_top" && $mode eq "func"} {
    set figures {}
    foreach {from to} {cfg_clk clk clk cfg_clk} {
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
          -group_path_count 1]
        if {![llength $ends]} { error "read: no $check path from $from to $to" }
        set end [lindex $ends 0]
        lappend figures [format "%s to %s %s %.3f ns (%s to %s)" $from $to $check [sta::time_sta_ui [$end slack]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    say "clocks $corner: [join $figures {, }]"
  }
}

# PARTITION IN CONTEXT
# The partition's netlist is timed with the budgets that the top gives it, in each mode at the setup corner
# and at the fast corner.
if {$step eq "budgets"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set rc_corner [dict get {slow_1p08V_125C max typ_1p20V_25C nominal fast_1p32V_m40C min} $corner]
  read_corner_libraries rpk_channel $corner
  read_verilog $views/verilog/rpk_channel.v
  link_design rpk_channel
  read_parasitics $views/spef/rpk_channel_$rc_corner.spef
  set sdc_file $views/budgets/rpk_channel_budgets_${mode}_$corner.sdc
  sta::redirect_string_begin
  read_sdc $sdc_file
  set log [sta::redirect_string_end]
  if {[regexp -line {^.*(Warning|Error).*$} $log line]} { error "read: $sdc_file: $line" }
  set figures {}
  foreach {check side} {setup max hold min} {
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0]]
    lappend figures [format "%s %.3f ns (%d endpoints below zero)" $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] $failing]
  }
  say "budgets [file tail $sdc_file] on rpk_channel.v with rpk_channel_$rc_corner.spef at $corner: [join $figures {, }]"
}
close $report
