source [file join [file dirname [info script]] common.tcl]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set database $::env(HANDOFF_DB)
set spef_file $::env(HANDOFF_SPEF)

# DESIGN
read_corner_libraries $level $corner
read_db $database
read_parasitics $spef_file
read_flow_constraints constraints/$level.sdc $mode
set work $::env(HANDOFF_WORK)
file mkdir $work [file dirname $out]
set flow_file $work/[file tail [file rootname $out]].flow.sdc
write_sdc -no_timestamp -digits 6 $flow_file

# EXCEPTION REASONS
# Every exception of the flow's constraints gets its reason back, since write_sdc drops the comments. An
# exception that this list does not know stops the stage.
set reasons {
  {^set_max_delay -ignore_clock_latency -from .*rst_n} {
    "rst_n and cfg_rst_n are asynchronous and reach only their reset synchronizers. The bound keeps the wires"
    "short, and the synchronizers, not a hold check, protect the release."
  }
  {^set_false_path -hold -from .*rst_n} {
    "rst_n and cfg_rst_n are released through their synchronizers, so no hold check applies from the pins."
  }
  {^set_false_path -from .*scan_in} {
    "With scan_en held at 0 no register takes scan_in. The shift budgets stand in shift mode."
  }
  {^set_false_path -to .*scan_out} {
    "Nothing outside the block reads scan_out in functional mode. The shift budgets stand in shift mode."
  }
}

# PORT DELAYS AS NUMBERS
# The flow counts every port budget from the clock arrival at one register, the one nearest the mean of the
# level's registers. That arrival is written into each delay here, the late one into -max and the early one
# into -min. It is added to an input delay, whose launch edge it moves, and taken off an output delay, whose
# capture edge it moves.
set source [open $flow_file]
set commands {}
set command ""
foreach line [split [read -nonewline $source] \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    set command "[string range $command 0 end-1] "
    continue
  }
  lappend commands [regsub -all {\s+} $command " "]
  set command ""
}
close $source

set references {}
set lines {}
foreach command $commands {
  if {[regexp {^set_(max|min)_delay|^set_false_path|^set_multicycle_path} $command]} {
    set reason ""
    foreach {pattern text} $reasons {
      if {[regexp $pattern $command]} {
        set reason $text
        break
      }
    }
    if {$reason eq ""} { error "sdc: no reason for the exception: $command" }
    foreach line $reason { lappend lines "# $line" }
    lappend lines $command
    continue
  }
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command \
      -> verb delay options reference targets]} {
    lappend lines $command
    continue
  }
  if {[regexp {\-clock_fall|\-network_latency_included|\-source_latency_included} $options]} {
    error "sdc: unexpected options with a reference pin: $command"
  }
  set pin [get_pins $reference]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3 || abs($early) > 1e3} {
    error "sdc: no clock arrival at the reference pin $reference"
  }
  regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock
  dict set references $clock [list $reference $late $early]
  set sides {}
  if {[regexp {(^| )-max( |$)} $options]} { lappend sides max }
  if {[regexp {(^| )-min( |$)} $options]} { lappend sides min }
  if {![llength $sides]} {
    set sides {max min}
    set options "$options -max"
  }
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$verb eq "set_output_delay"} { set arrival [expr {-$arrival}] }
    set side_options [regsub {(^| )-m(ax|in)( |$)} $options " -$side "]
    lappend lines [format "%s %.6f %s %s" $verb [expr {$delay + $arrival}] [string trim $side_options] $targets]
  }
}

# HEADER
set digest [lindex [exec sha256sum $database] 0]
set header [list \
  "# Written by flow/handoff/sdc.tcl for $level in $mode mode at $corner, run $::env(HANDOFF_RUN)." \
  "# Clock arrivals computed from $database (sha256 [string range $digest 0 15]) with [file tail $spef_file]."]
dict for {clock values} $references {
  lassign $values reference late early
  lappend header [format "# Port delays on %s count from the arrival at %s, %.6f ns late and %.6f ns early." \
    $clock $reference $late $early]
}
if {![dict size $references]} { error "sdc: no port delay counts from a reference pin in $flow_file" }

set sdc [open $out w]
puts $sdc [join [concat $header $lines] \n]
close $sdc
file delete $flow_file
puts "sdc: $out written, [dict size $references] clock references replaced by numbers"

# SLACK RECORD
# The slack of every port and the worst slack of the level are kept, so that the read-back can time the
# netlist with this file alone and compare.
set record [open $work/[file tail [file rootname $out]].slack w]
puts $record [format "worst %.6f %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set ports {}
foreach object [get_ports *] {
  if {[get_full_name $object] ni {VDD VSS}} { dict set ports [get_full_name $object] $object }
}
foreach port [lsort [dict keys $ports]] {
  set object [dict get $ports $port]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}} {
    puts $record "$port constant constant"
    continue
  }
  set values {}
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e3 ? [format %.6f $slack] : "none"}]
  }
  puts $record "$port [join $values " "]"
}
close $record
