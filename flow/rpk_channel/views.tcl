# Each view is written in a session of its own corner. With several corners loaded, the fast view would get
# the slow corner's clock-to-output and hide hold misses at the top.
set corners [list $::env(CHANNEL_CORNER)]
source [file join [file dirname [info script]] common.tcl]

read_db $build/6_final.odb
set timing_view 1
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# RC CORNERS
# The kit's extraction rules have one nominal model. Sign-off takes capacitance 12% above nominal at the slow
# corner and 12% below at the fast one, so the views do too: the corner's SPEF is written with its capacitance
# unit scaled and read back. With nominal wires at every corner the partition's registers came out 0.28 to
# 0.35 ns later in flat timing at slow than its slow view said.
set capacitance_unit [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $::env(CHANNEL_CORNER)]
file mkdir $build/views
set spef_file $build/views/rpk_channel_$::env(CHANNEL_CORNER).spef
write_spef $spef_file.nominal
set nominal [open $spef_file.nominal]
set scaled [open $spef_file w]
set replaced 0
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $capacitance_unit PF"
    incr replaced
  }
  puts $scaled $line
}
close $nominal
close $scaled
file delete $spef_file.nominal
if {$replaced != 1} { error "views: no capacitance unit of 1 PF in the SPEF" }
read_spef $spef_file

# TEST CONTROLS
# The views serve both modes of the top, so the test controls are left free and the scan arcs stay in.
unset_case_analysis [get_ports {scan_en test_mode}]

# VIEWS
# The clock latency of the tree stays in every arc, and the top taps the clock pin early by that latency.
write_timing_model -library_name rpk_channel_$::env(CHANNEL_CORNER) -cell_name rpk_channel \
  $build/views/rpk_channel_$::env(CHANNEL_CORNER).lib
report_clock_latency -clock clk > $build/reports/views_clock_latency_$::env(CHANNEL_CORNER).rpt

# ABSTRACT
# Metal1 to Metal4 and TopMetal1 are blocked whole. Metal5 is blocked only at the pads of the supply via
# stacks, because the top routes Metal5 across the partition between them. write_abstract_lef either bloats
# those pads into walls along the straps or blocks the whole layer, so the exact pads are taken from a second,
# unbloated abstract and put in place of its Metal5 obstruction.
if {$::env(CHANNEL_CORNER) eq "slow_1p08V_125C"} {
  set exact_file $build/views/rpk_channel_exact.lef
  write_abstract_lef -bloat_factor 0 $exact_file
  set pads {}
  set layer ""
  set in_obstruction 0
  set exact [open $exact_file]
  while {[gets $exact line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$in_obstruction && $layer eq "Metal5" && [regexp {^\s*RECT\s} $line]} { lappend pads $line }
  }
  close $exact
  file delete $exact_file
  if {![llength $pads]} {
    error "abstract: no Metal5 pads found"
  }

  set whole_file $build/views/rpk_channel_whole.lef
  write_abstract_lef -bloat_occupied_layers $whole_file
  set whole [open $whole_file]
  set abstract [open $build/views/rpk_channel.lef w]
  set layer ""
  set in_obstruction 0
  set replaced 0
  while {[gets $whole line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$in_obstruction && $layer eq "Metal5" && [regexp {^\s*RECT\s} $line]} {
      if {!$replaced} { puts $abstract [join $pads \n] }
      set replaced 1
      continue
    }
    puts $abstract $line
  }
  close $whole
  close $abstract
  file delete $whole_file
  if {!$replaced} {
    error "abstract: no Metal5 obstruction to replace"
  }
  puts "abstract: [llength $pads] Metal5 pads"
}
