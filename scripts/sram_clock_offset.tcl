set corner $::env(OFFSET_CORNER)
set out $::env(OFFSET_OUT)
set top_parasitics $::env(TOP_PARASITICS)
if {$corner ni {slow typ fast} || $top_parasitics ni {extracted placement}} {
  error "sram_clock_offset: bad setting corner=$corner parasitics=$top_parasitics"
}

proc require {args} {
  foreach file $args {
    if {![file readable $file]} { error "sram_clock_offset: missing input $file" }
  }
}

# CORNER VIEWS
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
set channel_lib $::env(CHANNEL_VIEWS)/rpk_channel_$cell_corner.lib
require $cell_lib $sram_lib $channel_lib $::env(TOP_DB)
read_liberty $cell_lib
read_liberty $sram_lib
read_liberty $channel_lib
read_db $::env(TOP_DB)

# PARASITICS
if {$top_parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  set spef $::env(TOP_SPEF)
  require $spef
  set stream [open $spef]
  while {[gets $stream line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $stream
  if {![info exists divider]} { error "sram_clock_offset: $spef has no *DIVIDER line" }

  # A SPEF written for another netlist only warns about the nets it misses, so any warning fails the check.
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch { read_spef $spef } message]
  set read_log [sta::redirect_string_end]
  sta::set_path_divider /
  if {$failed} { error $message }
  set warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $read_log]
  if {$warnings} {
    set stream [open $out.spef.log w]
    puts -nonewline $stream $read_log
    close $stream
    error "sram_clock_offset: $warnings warnings while reading $spef, listed in $out.spef.log"
  }
}

# CONSTRAINTS
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/rpk_top.sdc

# BOUNDS
# Hold is signed off at the slow and fast corners only, so the typical corner is held to the smaller, fast
# floor. The SRAM's hold window at typical lies between those of the two corners.
set floor [dict get {slow 0.9 typ 0.35 fast 0.35} $corner]
set mean [mean_clock_arrival clk]

# Worst slack of the paths given, in ns, or an error if there is none.
proc worst_slack {what side args} {
  set ends [sta::find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "sram_clock_offset: no $what path" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# OFFSET PER SRAM
# An earlier SRAM clock helps the read data's setup and the input pins' hold, and costs the read data's hold
# at the capture registers and the input pins' setup. Each slack therefore moves one end of the window by
# itself, with the specification's floor under the lower end.
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != 16} { error "sram_clock_offset: expected 16 SRAMs, found [llength $srams]" }
set rows {}
set failures 0
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/A_CLK]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "sram_clock_offset: $name/A_CLK has no clock arrival"
  }
  set offset [expr {$mean - ($early + $late) / 2}]

  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set read_setup [worst_slack "read-data setup from $name" max -from $clock_pin]
  set read_hold [worst_slack "read-data hold from $name" min -from $clock_pin]
  set input_setup [worst_slack "input setup to $name" max -to $inputs]
  set input_hold [worst_slack "input hold to $name" min -to $inputs]
  set lower [tcl::mathfunc::max $floor [expr {$offset - $read_setup}] [expr {$offset - $input_hold}]]
  set upper [expr {$offset + min($read_hold, $input_setup)}]

  set low [expr {$offset < $lower}]
  set high [expr {$offset > $upper}]
  set result [lindex {PASS "FAIL low" "FAIL high" "FAIL both"} [expr {$low + 2 * $high}]]
  if {$low || $high} { incr failures }
  lappend rows [list $name $offset $lower $upper $read_setup $read_hold $input_setup $input_hold $result]
}

# TABLE
set report [open $out w]
set offsets [lmap row $rows { lindex $row 1 }]
set lines [list \
  [format "SRAM clock offset, func mode, %s corner: clk mean of the top registers %.3f ns, floor %.2f ns" \
    $corner $mean $floor] \
  [format "%-28s %7s %7s %7s  %-11s %-11s %-11s %-11s %s" "" "" "" "" "read data" "read data" "inputs" \
    "inputs" ""] \
  [format "%-28s %7s %7s %7s  %-11s %-11s %-11s %-11s %s" SRAM offset lower upper "setup" "hold" "setup" \
    "hold" result]]
foreach row $rows {
  lassign $row name offset lower upper read_setup read_hold input_setup input_hold result
  lappend lines [format "%-28s %7.3f %7.3f %7.3f  %-11.3f %-11.3f %-11.3f %-11.3f %s" $name $offset $lower \
    $upper $read_setup $read_hold $input_setup $input_hold $result]
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend lines [format "sram clock offset %s: %s, %d SRAMs, offset %.3f to %.3f ns, %d outside the window" $corner \
  $verdict [llength $rows] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $failures]
foreach line [lmap line $lines { string trimright $line }] {
  puts $line
  puts $report $line
}
close $report
exit [expr {$failures ? 1 : 0}]
