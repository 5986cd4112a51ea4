source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog $build/1_synth.v
link_design rpk_channel
read_constraints 1

# TIE CELLS
# Tied-low pins, the scan outputs among them, each get a tie cell of their own. Every flop has a reset pin,
# so each flop without a reset has it tied high; repair_tie_fanout would give each of those pins its own
# tie cell too, so here one tie cell serves up to eight of them, the kit's fanout limit. The new nets are
# named apart from their cells, because a SPEF in which a net and an instance share a name is misread.
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "sg13g2_tiehi"} continue
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set name "[$inst getName]_$first"
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block "${name}_high"]
    [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]] connect $tie_net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      $load disconnect
      $load connect $tie_net
    }
  }
}

# SYNTHESIS BUFFERS
remove_buffers

# CORE SIZE
# The core is sized for the cells as placed. Every flop counts at the area of its scan twin, and repair at
# placement added 2.4% to the cell area in the first placed run, so 2.5% is allowed for it.
set placement_growth 1.025
set utilization 0.58
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster "sg13g2_s[string range [$master getName] 7 end]"]
  if {[string match sg13g2_dfrbp* [$master getName]] && $twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
set site_width 0.48
set row_height 3.78
set side [expr {sqrt($cell_area * $placement_growth / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
puts [format "floorplan: cells %.0f um2 as placed, core %.2f x %.2f um" [expr {$cell_area * $placement_growth}] $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# TRACKS AND LAYERS
# Tracks follow the cell grid (0.48 um across, 0.42 um along the rows), which the kit's own track script misses.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# ROWS AND PINS
cut_rows
place_channel_pins
check_macros

write_db $build/2_1_floorplan.odb
