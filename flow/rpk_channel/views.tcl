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

# BUDGET REFERENCE
# The partition's port delays count from the clock arrival at one reference register, the one nearest the mean
# arrival of its registers. Its arrival at this corner is written beside the view, so that the top's repair can
# judge its partition pins against the partition's budgets. The register is chosen on the extracted wires with
# clk driven by the sg13g2_buf_4 of the partition's own constraints, as sign-off and the hand-off's constraints
# choose it. Two arrivals are written: at the clk pin without that driver, as the top sees the register behind
# its own tree, and with it, as the hand-off's budget table counts. The constraints above were read before
# extraction and without the driver, and their register in run R19 arrived 0.166 ns before sign-off's.
set internal {}
foreach pin [all_registers -clock_pins] {
  dict set internal [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
lassign [at_mean_arrival clk] - - - reference_pin
set reference [get_full_name $reference_pin]
set reference_file [open $build/views/rpk_channel_$::env(CHANNEL_CORNER).reference w]
puts $reference_file [format "%s %.6f %.6f %.6f %.6f" $reference {*}[dict get $internal $reference] \
  [get_property $reference_pin arrival_max_rise] [get_property $reference_pin arrival_min_rise]]
close $reference_file

# ABSTRACT
# The abstract states the partition's shapes as the top's routers must see them. Metal1 to Metal4 are blocked
# inside a 1 um band along the edge, which the partition's own wires leave free apart from the pins (see the
# global route stage), and any shape of the partition inside the band is listed exactly. Metal5 is blocked
# only at the pads of the supply via stacks, because the top routes Metal5 across the partition between them.
# TopMetal1 stays blocked whole. write_abstract_lef either bloats the pads into walls along the straps or
# blocks a whole layer, so the exact shapes come from a second, unbloated abstract.
if {$::env(CHANNEL_CORNER) eq "slow_1p08V_125C"} {
  set edge_band 1.0
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]
  # The edge band's routing blockages are no shapes of the partition, and write_abstract_lef would list them.
  foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
  set exact_file $build/views/rpk_channel_exact.lef
  write_abstract_lef -bloat_factor 0 $exact_file
  set pads {}
  set pins {}
  set band_shapes {Metal1 {} Metal2 {} Metal3 {} Metal4 {}}
  set layer ""
  set in_obstruction 0
  set exact [open $exact_file]
  while {[gets $exact line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} continue
    if {!$in_obstruction} {
      lappend pins [list $layer $x1 $y1 $x2 $y2]
    } elseif {$layer eq "Metal5"} {
      lappend pads [string trim $line]
    } elseif {[dict exists $band_shapes $layer] && ($x1 < $edge_band || $y1 < $edge_band
              || $x2 > $width - $edge_band || $y2 > $height - $edge_band)} {
      # A wire that lies inside its own pin adds nothing to the pin.
      set inside_pin 0
      foreach pin $pins {
        lassign $pin pin_layer px1 py1 px2 py2
        if {$pin_layer eq $layer && $x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { set inside_pin 1 }
      }
      if {!$inside_pin} { dict lappend band_shapes $layer [string trim $line] }
    }
  }
  close $exact
  file delete $exact_file
  if {![llength $pads]} {
    error "abstract: no Metal5 pads found"
  }

  set interior [format "RECT %.3f %.3f %.3f %.3f ;" $edge_band $edge_band [expr {$width - $edge_band}] \
    [expr {$height - $edge_band}]]
  set whole_file $build/views/rpk_channel_whole.lef
  write_abstract_lef -bloat_occupied_layers $whole_file
  set whole [open $whole_file]
  set abstract [open $build/views/rpk_channel_shapes.lef w]
  set layer ""
  set in_obstruction 0
  set replaced {}
  while {[gets $whole line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$in_obstruction && [regexp {^\s*RECT\s} $line]} {
      if {$layer eq "Metal5"} {
        if {$layer ni $replaced} { puts $abstract "     [join $pads "\n     "]" }
        lappend replaced $layer
        continue
      }
      if {[dict exists $band_shapes $layer]} {
        if {![regexp {^\s*RECT\s+0\s+0\s} $line]} { error "abstract: $layer is not blocked whole: $line" }
        puts $abstract "     $interior"
        foreach shape [dict get $band_shapes $layer] { puts $abstract "     $shape" }
        lappend replaced $layer
        continue
      }
    }
    puts $abstract $line
  }
  close $whole
  close $abstract
  file delete $whole_file
  if {[lsort $replaced] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    error "abstract: obstructions replaced on [lsort $replaced] only"
  }
  set band_count 0
  dict for {layer shapes} $band_shapes { incr band_count [llength $shapes] }
  puts "abstract: [llength $pads] Metal5 pads, $band_count shapes inside the edge band"
}
