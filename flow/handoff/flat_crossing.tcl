set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session $::env(FLAT_OUT)
set out $::env(HANDOFF_OUT)
set path_count $::env(HANDOFF_PATH_COUNT)

# FLAT SESSION
# The session is set up as in the project's flat timing: the corner's cell and SRAM views, both final
# netlists, each level's SPEF with the partition's read once per copy, and the top's constraints as the flat
# timing step wrote them for this mode and corner.
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CHANNEL_NETLIST)
link_design rpk_top
set copies [lsort [lmap cell [get_cells -filter "ref_name == rpk_channel" *] {get_full_name $cell}]]
if {[llength $copies] != 4} { error "flat_crossing: expected four rpk_channel copies, found [llength $copies]" }
read_spef $::env(TOP_SPEF)
foreach copy $copies { read_spef -path $copy $::env(CHANNEL_SPEF) }
read_sdc $session/rpk_top.sdc
set_propagated_clock [all_clocks]

# PATHS ACROSS THE PARTITION EDGES
# A path crosses an edge when it passes a partition pin: an input pin on its way in, an output pin on its way out.
set inputs {}
set outputs {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
}
set file [open $out w]
set summary {}
foreach {way pins} [list into $inputs out_of $outputs] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set ranked [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
    set failing 0
    foreach item $ranked { if {[lindex $item 0] < 0} { incr failing } }
    set label "[string map {_ { }} $way] the partitions, $check"
    if {![llength $ranked]} {
      lappend summary "$label: no path"
      continue
    }
    lappend summary [format "%s: worst %.3f ns, %d of %d endpoints below zero" $label \
      [sta::time_sta_ui [lindex $ranked 0 0]] $failing [llength $ranked]]
    sta::redirect_string_begin
    sta::report_path_ends [lmap item [lrange $ranked 0 [expr {$path_count - 1}]] {lindex $item 1}]
    puts $file "=== $label, worst $path_count endpoints"
    puts $file [sta::redirect_string_end]
  }
}
close $file
set line "crossing $mode $corner: [join $summary {; }]"
puts $line
set summary_file [open [file rootname $out].summary.txt w]
puts $summary_file $line
close $summary_file
