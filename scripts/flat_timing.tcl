set step $::env(FLAT_STEP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_parasitics $::env(TOP_PARASITICS)
if {$step ni {constraints timing} || $mode ni {func shift} || $corner ni {slow fast}
    || $top_parasitics ni {extracted placement}} {
  error "flat_timing: bad setting step=$step mode=$mode corner=$corner parasitics=$top_parasitics"
}

proc require {args} {
  foreach file $args {
    if {![file readable $file]} { error "flat_timing: missing input $file" }
  }
}

proc spef_divider {file} {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $stream
      return $divider
    }
  }
  close $stream
  error "flat_timing: $file has no *DIVIDER line"
}

proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# CORNER VIEWS
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get {
  slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get {
  slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
set channel_lib $::env(CHANNEL_VIEWS)/rpk_channel_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
file mkdir $out

# CONSTRAINTS AT THE TOP LEVEL
# The top's SDC is read where the partitions are timing views, as in the top's own sign-off, so that
# at_mean_arrival averages over the top registers alone. The constraints as the timer holds them then go to the
# flat session, with every port budget counting from the same reference pin.
if {$step eq "constraints"} {
  require $cell_lib $sram_lib $channel_lib $::env(TOP_DB)
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_liberty $channel_lib
  read_db $::env(TOP_DB)

  if {$top_parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $out/rpk_top.spef
    write_verilog $out/rpk_top.v
  } else {
    require $::env(TOP_SPEF)
    sta::set_path_divider [spef_divider $::env(TOP_SPEF)]
    read_spef $::env(TOP_SPEF)
    sta::set_path_divider /
  }

  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc constraints/rpk_top.sdc
  write_sdc -no_timestamp -digits 6 $out/rpk_top.sdc

  set constraints [open $out/rpk_top.sdc]
  set references {}
  foreach line [split [read $constraints] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $constraints
  set report [open $out/reference.rpt w]
  foreach clock {clk cfg_clk} {
    set pins "none (clock edge)"
    if {[dict exists $references $clock]} { set pins [dict keys [dict get $references $clock]] }
    set line [format "%s %s %s: top register mean %.3f ns, port budgets count from %s" $mode $corner $clock \
      [mean_clock_arrival $clock] [join $pins ", "]]
    puts $line
    puts $report $line
  }
  close $report
  exit
}

# FLAT NETLIST
if {$top_parasitics eq "placement"} {
  set top_netlist $out/rpk_top.v
  set top_spef $out/rpk_top.spef
} else {
  set top_netlist $::env(TOP_NETLIST)
  set top_spef $::env(TOP_SPEF)
}
set channel_spef $::env(CHANNEL_SPEF)
require $cell_lib $sram_lib $top_netlist $top_spef $::env(CHANNEL_NETLIST) $channel_spef $out/rpk_top.sdc
read_liberty $cell_lib
read_liberty $sram_lib

# NETLISTS, PARASITICS AND CONSTRAINTS
# Every warning while these are read fails the session, since a cell the timer can't find only turns into a
# black box. Names are looked up with the netlist's own divider: with the SPEF's, read_spef -path finds no net
# of a partition copy, whose flattened names hold slashes.
sta::redirect_string_begin
set failed [catch {
  read_verilog $top_netlist
  read_verilog $::env(CHANNEL_NETLIST)
  link_design rpk_top
  set copies {}
  foreach cell [get_cells -filter "ref_name == rpk_channel" *] { lappend copies [get_full_name $cell] }
  if {[llength $copies] != 4} {
    error "flat_timing: expected four rpk_channel copies in $top_netlist, found [llength $copies]"
  }
  read_spef $top_spef
  foreach copy $copies { read_spef -path $copy $channel_spef }
  read_sdc $out/rpk_top.sdc
} message]
set read_log [sta::redirect_string_end]
set read_file [open $out/read.log w]
puts -nonewline $read_file $read_log
close $read_file
if {$failed} { error $message }
set read_warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $read_log]
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver with no load (an unread input, a clock tree's dummy load) has nothing to annotate and is listed
# apart. Every other unannotated or partly annotated driver fails the session.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [open $out/annotation.rpt]
set section ""
set unloaded {}
set unannotated {}
set partial_loads 0
foreach line [split [read $annotation] \n] {
  if {$line eq ""} continue
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
    incr partial_loads
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated "$name (partly)"
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} { error "flat_timing: annotation report names $name, which is neither pin nor port" }
      set pin [sta::get_port_pin $port]
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        $edges next
        incr loads
      }
      $edges finish
    }
    if {$loads == 0} {
      lappend unloaded $name
    } else {
      lappend unannotated "$name ($loads loads)"
    }
  } else {
    error "flat_timing: unexpected line in annotation report: $line"
  }
}
close $annotation
if {$section ne "partial"} { error "flat_timing: annotation report is incomplete" }
set annotation_file [open $out/unannotated.rpt w]
puts $annotation_file "unannotated drivers with loads: [llength $unannotated]"
puts $annotation_file "loads that a partly annotated driver does not reach: $partial_loads"
foreach name $unannotated { puts $annotation_file "  $name" }
puts $annotation_file "drivers without loads: [llength $unloaded]"
foreach name $unloaded { puts $annotation_file "  $name" }
close $annotation_file

# SLACK
set checks {setup hold recovery removal}
foreach check $checks {
  dict set worst $check ""
  dict set total $check 0.0
  dict set count $check 0
}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set check [$end check_role]
    if {$check ni {recovery removal}} { set check [expr {$side eq "max" ? "setup" : "hold"}] }
    set slack [$end slack]
    dict incr count $check
    if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} { dict set worst $check $slack }
    if {$slack < 0} { dict set total $check [expr {[dict get $total $check] + $slack}] }
  }
}
foreach check {setup hold} {
  if {[dict get $count $check] == 0} { error "flat_timing: no $check check was found" }
}
foreach side {max min} file {setup_paths.rpt hold_paths.rpt} {
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/$file
}

# SUMMARY
set pass [expr {![llength $unannotated] && !$read_warnings}]
set figures {}
foreach check $checks {
  if {[dict get $count $check] == 0} {
    lappend figures "$check not checked"
    continue
  }
  lappend figures [format "%s %s ns (TNS %s ns, %d endpoints)" $check [ns [dict get $worst $check]] \
    [ns [dict get $total $check]] [dict get $count $check]]
  if {[dict get $worst $check] < 0} { set pass 0 }
}
set verdict [expr {$pass ? "PASS" : "FAIL"}]
set summary [format "flat %s %s: %s, unannotated loaded nets %d, read warnings %d: %s" $mode $corner \
  [join $figures ", "] [llength $unannotated] $read_warnings $verdict]
puts $summary
set summary_file [open $out/summary.txt w]
puts $summary_file $summary
close $summary_file
exit [expr {$pass ? 0 : 1}]
