source [file join [file dirname [info script]] common.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# TOP TIMING
# The top is timed as in its own flow, with the partitions as their timing views, and each partition pin
# is read off the timing graph.
read_corner_libraries rpk_top $corner
read_db $::env(HANDOFF_DB)
read_parasitics $::env(HANDOFF_SPEF)
read_flow_constraints constraints/rpk_top.sdc $mode
set scene [sta::cmd_scene]

set flow_file [file rootname $out].flow.sdc
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $flow_file
set source [open $flow_file]
set constraints [read $source]
close $source
file delete $flow_file
foreach side {setup hold} {
  if {![regexp "\nset_clock_uncertainty -$side (\\S+) clk\n" $constraints -> uncertainty($side)]} {
    error "budgets: no $side uncertainty on clk in the top's constraints"
  }
}
set period [get_property [get_clocks clk] period]

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e3}
}

# PARTITION PINS
# Arrivals and required times are in ns from the clk edge at the top's clk port. A value of none marks a pin
# that no timed path reaches in this mode.
set record [open $out w]
puts $record "mode corner instance pin direction period setup_uncertainty hold_uncertainty clock_late clock_early\
 arrival_max arrival_min required_max required_min slew_max slew_min driver load_pf state"
set count 0
foreach inst [get_cells -filter "ref_name == rpk_channel" *] {
  set inst_name [get_full_name $inst]
  set clock_pin [get_pins $inst_name/clk]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set clock_early [get_property $clock_pin arrival_min_rise]
  if {![number $clock_late] || ![number $clock_early]} { error "budgets: no clock at $inst_name/clk" }
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$pin_name eq "clk" || $direction ni {input output}} continue

    set arrival_max -1e30
    set arrival_min 1e30
    set required_max 1e30
    set required_min -1e30
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      set setup_slack [get_property $pin slack_max_$edge]
      set hold_slack [get_property $pin slack_min_$edge]
      if {[number $late]} {
        set arrival_max [expr {max($arrival_max, $late)}]
        if {[number $setup_slack]} { set required_max [expr {min($required_max, $late + $setup_slack)}] }
      }
      if {[number $early]} {
        set arrival_min [expr {min($arrival_min, $early)}]
        if {[number $hold_slack]} { set required_min [expr {max($required_min, $early - $hold_slack)}] }
      }
    }
    set values {}
    foreach value [list $arrival_max $arrival_min $required_max $required_min] {
      if {[number $value]} { lappend values [format %.6f $value] } else { lappend values none }
    }

    set state timed
    set logic [sta::pin_sim_logic_value $pin]
    if {$logic in {0 1}} {
      set state constant_$logic
    } elseif {$direction eq "input" && [lindex $values 0] eq "none"} {
      set state untimed
    } elseif {$direction eq "output" && [lindex $values 2] eq "none" && [lindex $values 3] eq "none"} {
      set state untimed
    }

    set slew_max [format %.6f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    set slew_min [format %.6f [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]]
    set net [get_nets -of_objects $pin]
    set driver none
    set load none
    if {$direction eq "input"} {
      foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
          set driver "[get_property [get_cells -of_objects $other] ref_name]/[get_property $other lib_pin_name]"
        }
      }
      foreach port [get_ports -quiet -of_objects $net] { set driver "port/[get_full_name $port]" }
    } else {
      set load [format %.6f [sta::capacitance_sta_ui [$net capacitance $scene max]]]
    }

    puts $record [join [list $mode $corner $inst_name $pin_name $direction $period $uncertainty(setup) \
      $uncertainty(hold) [format %.6f $clock_late] [format %.6f $clock_early] {*}$values $slew_max $slew_min $driver \
      $load $state] " "]
    incr count
  }
}
close $record
if {!$count} { error "budgets: no rpk_channel pins found" }
puts "budgets: $count partition pins in $mode mode at $corner"
