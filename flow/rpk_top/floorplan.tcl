source [file join [file dirname [info script]] load.tcl]

# MACRO ABSTRACTS
# The stages up to global routing read run-time copies of the macros' abstracts without obstructions, and
# every obstruction shape stands as a top-level obstruction over each placed copy instead (see MACRO
# OBSTRUCTIONS). The global router of this release blocks a macro's whole area on a layer once the abstract
# obstructs the layer below it (run R07), so with the true abstracts no global route crossed a partition or an
# SRAM on Metal5. The copies are named apart, and the detailed route stage puts the true abstracts back.
file mkdir $build/views
copy_without_obstructions $sram_lef $build/views/${sram_master}_working.lef
copy_without_obstructions $channel_lef $build/views/rpk_channel_working.lef

# NETLIST
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $build/views/${sram_master}_working.lef
read_lef $build/views/rpk_channel_working.lef
read_verilog $build/1_synth.v
link_design rpk_top
read_sdc constraints/rpk_top.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# SYNTHESIS BUFFERS AND TIES
# Every buffer that synthesis left is removed before sizing the core, so that the area counts logic only.
remove_buffers
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 2 $library/$tie
}

# SCAN FLOPS
# On this kit scan_replace fails once the power grid exists, so the flops are swapped here.
set_dft_config -max_length 1250 -clock_mixing no_mix
scan_replace

# CORE SIZE
# Standard cells, SRAMs and partition outlines fill 52% of a core whose die is 1.6 wide for 1 high. The margins
# are whole numbers of sites across and of rows up, so the core origin stays on the row and track grids.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set aspect 1.6
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * (4 * $margin_x * $margin_y - $core_target))) / (2 * $aspect)}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TIE SHARING
# repair_tie_fanout gave every tied pin a tie cell of its own, 4,715 of them, most on SRAM test pins in the pin
# channels and on the reset pins of flops without a reset (run R06). After the core is sized, the pins of one
# SRAM, or of one module's flops, share a tie cell eight at a time, the kit's fanout limit. Ports keep theirs.
set shared 0
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set output [$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set load [lsearch -inline -not -exact [$net getITerms] $output]
    set owner [$load getInst]
    if {[[$owner getMaster] isBlock]} {
      set key [$owner getName]
    } else {
      set key [regsub {/[^/]*$} [$owner getName] {}]
    }
    dict lappend groups $key [list [$owner getName] $inst $net $load]
  }
  dict for {key members} $groups {
    set members [lsort -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set keeper [lindex $members $first 2]
      foreach member [lrange $members [expr {$first + 1}] [expr {$first + 7}]] {
        lassign $member - inst net load
        $load disconnect
        $load connect $keeper
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr shared
      }
    }
  }
}
puts "floorplan: $shared tie cells removed, their pins share a tie cell eight at a time"

# TRACKS
# Tracks follow the cell pin grid (0.48 um across, 0.42 um up) on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS BY NAME
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "rpk_channel" && [regexp {^u_channel([0-3])$} $name -> band]} {
    dict set partitions $band $inst
  } elseif {$master eq $sram_master && [regexp {^u_bank([0-7])\W+u_sram_(even|odd)\W+u_macro$} $name -> pair side]} {
    dict set srams $pair $side $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $partitions] != 4 || [dict size $srams] != 8} {
  error "floorplan: found [dict size $partitions] partitions and [dict size $srams] SRAM pairs, expected 4 and 8"
}
dict for {pair sides} $srams {
  if {[dict size $sides] != 2} { error "floorplan: bank pair $pair has [dict keys $sides]" }
}

set partition_master [[dict get $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set sram_width [ord::dbu_to_microns [[[dict get $srams 0 even] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[dict get $srams 0 even] getMaster] getHeight]]

# FLOORPLAN FROM WEST TO EAST
# The ADC strip, at least 15.36 um, holds the west port buffers and a pair of TopMetal1 straps. The plain
# channels inside the cluster stay under 25 um. The east region takes what is left, and must keep 60 um for the
# read engine and the vertical run of the east column's read return. When it would be narrower, the corridor and
# the spine give up to 11% of their width each, in proportion. The clock gates of release 1.3 took 11,000 um2 of
# enable multiplexers out of the top, and the smaller core then needed 10.1% (run R23).
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set centre_y [expr {$core_bottom + $core_height / 2}]
set adc_strip 15.36
set corridor_width 200.16
set spine_width 150.24
set pair_gap 2.0
set east_minimum 60.0

# The global router's cells are 15 Metal2 pitches (7.2 um) square from the die origin. A macro edge with pins
# lies just inside the routing cell that the pins are reached from (0.96 um across, 0.84 um up), so that cell
# lies almost wholly outside the macro and keeps nearly all its tracks.
set gcell [expr {15 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer Metal2] getPitch]]}]
set pin_inset_x 0.96
set pin_inset_y 0.84
set pin_channel [expr {16 * $gcell - 2 * $pin_inset_y}]

# The plain channel between the partition columns is the narrowest over 15 um that keeps both columns' east
# edges, where most partition pins are, in the same place within a routing cell.
set cluster_channel [expr {$gcell - fmod($partition_width, $gcell)}]
while {$cluster_channel < 15.0} { set cluster_channel [expr {$cluster_channel + $gcell}] }

set cluster_west [expr {$core_left + $adc_strip}]
set west_column_east [expr {ceil(($cluster_west + $partition_width - $pin_inset_x) / $gcell) * $gcell + $pin_inset_x}]
set cluster_west [expr {$west_column_east - $partition_width}]
set adc_strip [expr {$cluster_west - $core_left}]
set cluster_east [expr {$cluster_west + 2 * $partition_width + $cluster_channel}]
set east_region [expr {$core_right - $cluster_east - $corridor_width - 2 * $sram_width - $spine_width}]
set shortfall [expr {$east_minimum - $east_region}]
if {$shortfall > 0} {
  set scale [expr {$shortfall / ($corridor_width + $spine_width)}]
  if {$scale > 0.11} {
    error [format "floorplan: the east region is %.1f um wide, and the corridor and spine cannot give %.1f um" \
      $east_region $shortfall]
  }
  set corridor_width [expr {ceil($corridor_width * (1 - $scale) / $site_width) * $site_width}]
  set spine_width [expr {ceil($spine_width * (1 - $scale) / $site_width) * $site_width}]
}
set corridor_west $cluster_east
set corridor_east [expr {$corridor_west + $corridor_width}]
set column_west(0) $corridor_east
set column_west(1) [expr {$column_west(0) + $sram_width + $spine_width}]
set field_east [expr {$column_west(1) + $sram_width}]
set east_region [expr {$core_right - $field_east}]
puts [format "floorplan: ADC strip %.2f, cluster %.2f to %.2f, corridor %.2f wide, columns at %.2f and %.2f, spine %.2f, east region %.2f um" \
  $adc_strip $cluster_west $cluster_east $corridor_width $column_west(0) $column_west(1) $spine_width $east_region]
if {$east_region < $east_minimum - 1.0} {
  error [format "floorplan: the east region is %.1f um wide, less than %.1f um" $east_region $east_minimum]
}

# Origins snap to 0.48 um across and 0.42 um up. A mirrored macro keeps its pins on track when its top edge,
# its own origin, is on the grid.
proc place_on_grid {inst x y orientation} {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {round($x / 0.48) * 0.48}]
  if {$orientation eq "MX"} {
    set y [expr {round(($y + $height) / 0.42) * 0.42 - $height}]
  } else {
    set y [expr {round($y / 0.42) * 0.42}]
  }
  place_exact $inst $x $y $orientation
}

proc place_exact {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# PARTITION CLUSTER
# Band 0 north-west, 1 north-east, 2 south-west and 3 south-east. The south row is mirrored, so that its
# clock and scan pins face the open area south of the cluster.
set cluster_north_y [expr {$centre_y + $cluster_channel / 2}]
set cluster_south_y [expr {$centre_y - $cluster_channel / 2 - $partition_height}]
set partition_east_x [expr {$cluster_west + $partition_width + $cluster_channel}]
place_on_grid [dict get $partitions 0] $cluster_west $cluster_north_y R0
place_on_grid [dict get $partitions 1] $partition_east_x $cluster_north_y R0
place_on_grid [dict get $partitions 2] $cluster_west $cluster_south_y MX
place_on_grid [dict get $partitions 3] $partition_east_x $cluster_south_y MX

# MEMORY FIELD
# Pairs 0 to 3 fill the west column from north to south, pairs 4 to 7 the east column. In each pair the even
# bank sits above the pin channel in R0 and the odd bank below it in MX, so that both face the channel. Each
# level is stacked under the one above it, with its pin edges placed against the routing cells.
set pair_height [expr {2 * $sram_height + $pin_channel}]
set field_height [expr {4 * $pair_height + 3 * ($pair_gap + $gcell / 2)}]
set field_top [expr {$centre_y + $field_height / 2}]
set channel_boxes {}
set gaps {}
set strip_top $field_top
for {set level 0} {$level < 4} {incr level} {
  set channel_top [expr {floor(($strip_top - $sram_height + $pin_inset_y) / $gcell) * $gcell - $pin_inset_y}]
  set channel_bottom [expr {$channel_top - $pin_channel}]
  if {$level > 0} { lappend gaps [expr {$channel_top + $sram_height}] [expr {$strip_top + $pair_gap}] }
  foreach column {0 1} {
    set pair [expr {4 * $column + $level}]
    place_exact [dict get $srams $pair even] $column_west($column) $channel_top R0
    place_exact [dict get $srams $pair odd] $column_west($column) [expr {$channel_bottom - $sram_height}] MX
    dict set channel_boxes $pair [list $column_west($column) $channel_bottom [expr {$column_west($column) + $sram_width}] $channel_top]
  }
  set strip_top [expr {$channel_bottom - $sram_height - $pair_gap}]
}
set field_bottom [expr {$strip_top + $pair_gap}]

# MACRO OBSTRUCTIONS
foreach {master_name lef_file} [list rpk_channel $channel_lef $sram_master $sram_lef] {
  set shapes [copy_obstructions $master_name $lef_file]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts "floorplan: [llength $shapes] obstructions over the copies of $master_name"
}
puts [format "floorplan: memory field %.2f to %.2f um high, pin channels %.2f um" $field_bottom $field_top $pin_channel]

# ROWS AND KEEP-OUTS
# Rows are cut 2 um around every macro, which keeps cells off the SRAM pin edges and the partition edges.
cut_rows -halo_width_x 2 -halo_width_y 2

# Placement blockages are left out: the global placer of this release adds every blockage to the fixed area of
# each fence and then diverges. Keep-outs are made by removing rows instead. The strips of two pairs meet back to
# back, 2 to 9.2 um apart, and the rows between them are removed.
foreach {gap_bottom gap_top} $gaps {
  foreach column {0 1} {
    remove_rows_in [expr {$column_west($column) - 2}] $gap_bottom [expr {$column_west($column) + $sram_width + 2}] $gap_top
  }
}

# The channels inside the partition cluster are plain routing channels and take no cells. Their ends are cleared
# a row past the keep-outs, and the one between the rows out to the core edge, so that no stub of row is left
# where the supply straps cannot reach it.
set north_west [[dict get $partitions 0] getBBox]
set south_east [[dict get $partitions 3] getBBox]
set stub [expr {2 + $row_height}]
remove_rows_in [ord::dbu_to_microns [$north_west xMax]] [expr {[ord::dbu_to_microns [$south_east yMin]] - $stub}] \
  [ord::dbu_to_microns [$south_east xMin]] [expr {[ord::dbu_to_microns [$north_west yMax]] + $stub}]
remove_rows_in $core_left [ord::dbu_to_microns [$south_east yMax]] \
  [ord::dbu_to_microns [$south_east xMax]] [ord::dbu_to_microns [$north_west yMin]]

# The ground in front of each channel mouth takes no cells, so that the buses turning into the channel find free
# tracks there.
set mouth_depth 20.16
dict for {pair box} $channel_boxes {
  lassign $box x1 y1 x2 y2
  if {$pair < 4} {
    remove_rows_in [expr {$x1 - $mouth_depth}] $y1 $x1 $y2
  } else {
    remove_rows_in $x2 $y1 [expr {min($x2 + $mouth_depth, $core_right)}] $y2
  }
}

# FENCES
# Each bank pair is fenced into its own pin channel, where its input and capture registers must sit. A fence
# carries the name of the module instance whose cells it holds.
proc fence {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "fence %s: %d cells in %.1f x %.1f um" $name [llength $members] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

proc module_cells {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp "^${prefix}\\W" [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# The fence stops at the 2 um keep-out, so that it does not touch either SRAM.
dict for {pair box} $channel_boxes {
  lassign $box x1 y1 x2 y2
  fence u_bank$pair [list $x1 [expr {$y1 + 2}] $x2 [expr {$y2 - 2}]] [module_cells u_bank$pair]
}

# The snapshot stations sit at the two ends of the corridor, each under its own pins. Fences are sized for 35%
# of their synthesized cells, which leaves room for the port buffers and repair that join them later.
set fence_density 0.35
set station_inset 10.08
foreach {station end} {u_snapshot_south south u_snapshot_north north} {
  set members [module_cells $station]
  set width [expr {$corridor_width - 2 * $station_inset}]
  set height [expr {ceil([cell_area $members] / $fence_density / $width / $row_height) * $row_height}]
  if {$end eq "south"} {
    set y1 [expr {$core_bottom + $row_height}]
  } else {
    set y1 [expr {$core_top - $row_height - $height}]
  }
  fence $station [list [expr {$corridor_west + $station_inset}] $y1 [expr {$corridor_east - $station_inset}] \
    [expr {$y1 + $height}]] $members
  set station_height($station) $height
}

# TIE CELLS INTO FENCES
claim_fence_cells

# PINS
# North and south pins are on Metal4, east and west pins on Metal3, four tracks apart. The snapshot bus keeps
# bit 0 at the west on both edges, with each bit of snap_out straight above the same bit of snap_in.
proc place_port {name layer x y} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set size [list $width 0.8]
  } else {
    set size [list 0.8 $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

set vertical_pitch 1.92
set horizontal_pitch 1.68

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

set snapshot_west [expr {$corridor_west + 8.16}]
for {set i 0} {$i < 81} {incr i} {
  set x [expr {$snapshot_west + $i * $vertical_pitch}]
  place_port "snap_in\[$i\]" Metal4 $x 0
  place_port "snap_out\[$i\]" Metal4 $x $die_height
}

# Clocks and resets sit just east of snap_in, eight tracks apart.
set x [expr {$snapshot_west + 81 * $vertical_pitch + 3.84}]
foreach name {clk cfg_clk rst_n cfg_rst_n} {
  place_port $name Metal4 $x 0
  set x [expr {$x + 3.84}]
}

set test_ports [concat scan_en test_mode [bus_bits scan_in 12] [bus_bits scan_out 12]]
set x [expr {$cluster_west + $partition_width + $cluster_channel / 2 - [llength $test_ports] * $vertical_pitch / 2}]
foreach name $test_ports {
  place_port $name Metal4 $x 0
  set x [expr {$x + $vertical_pitch}]
}

set axi_ports [concat [bus_bits s_axi_awaddr 16] [bus_bits s_axi_awprot 3] s_axi_awvalid s_axi_awready \
  [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] s_axi_wvalid s_axi_wready [bus_bits s_axi_bresp 2] \
  s_axi_bvalid s_axi_bready [bus_bits s_axi_araddr 16] [bus_bits s_axi_arprot 3] s_axi_arvalid s_axi_arready \
  [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set axi_west [expr {$column_west(0) + 20.16}]
set x $axi_west
foreach name $axi_ports {
  place_port $name Metal4 $x $die_height
  set x [expr {$x + $vertical_pitch}]
}
set axi_east $x

# ADC pins of a row sit level with the west partition's own ADC pins, the east copy's bits interleaved.
proc pin_centre_y {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

foreach {west east} {0 1 2 3} {
  set bits {}
  for {set i 0} {$i < 20} {incr i} {
    lappend bits "adc${west}_data\[$i\]" "adc${east}_data\[$i\]"
  }
  set y [expr {[pin_centre_y [dict get $partitions $west] adc_data*] - [llength $bits] * $horizontal_pitch / 2}]
  foreach name $bits {
    place_port $name Metal3 0 $y
    set y [expr {$y + $horizontal_pitch}]
  }
}

# READ ENGINE
# The read engine and its output queue are fenced in the open ground north of the memory field, centred on the
# spine, where the return comes up. The record port leaves from its east end to the pins on the east edge. In the
# 60 um east region its 2,500 cells spread over the north ground, the spine and the corridor, and their vertical
# runs filled the corridor and the spine (run R05). The record buffer shares the fence, named after the read
# engine (see fence_of_module), because the read engine's slot release reaches its ring counters in the same
# cycle, and the packer's record accounting reaches them too, so the fence stands as near the corridor as the
# AXI slave allows.
set engine_density 0.40
set members [concat [module_cells u_read_engine] [module_cells u_record_buffer]]
set engine_west [expr {$column_west(0) + $sram_width / 3}]
set engine_east [expr {$column_west(1) + 2 * $sram_width / 3}]
set engine_top [expr {$core_top - $row_height}]
set engine_height [expr {ceil([cell_area $members] / $engine_density / ($engine_east - $engine_west) / $row_height) * $row_height}]
if {$engine_top - $engine_height < $field_top + 2 * $row_height} {
  error [format "floorplan: the read engine needs %.1f um above the memory field, %.1f um are free" \
    $engine_height [expr {$engine_top - $field_top - 2 * $row_height}]]
}
fence u_read_engine [list $engine_west [expr {$engine_top - $engine_height}] $engine_east $engine_top] $members

set record_ports [concat [bus_bits rec_data 64] rec_valid rec_last rec_ready]
set y [expr {$engine_top - $engine_height / 2 - [llength $record_ports] * $horizontal_pitch / 2}]
foreach name $record_ports {
  place_port $name Metal3 $die_width $y
  set y [expr {$y + $horizontal_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "floorplan: port [$bterm getName] has no place on an edge"
  }
}

# REGISTER BLOCK
# The AXI slave is fenced under its pins, with the cfg_clk reset synchronizer, whose flops are the only others
# on that clock. Left beside its reset pin in the south, the synchronizer hung from the cfg_clk tree by a wire
# of about 1.9 mm, with a clock slew of 414 ps (run R06).
set members [concat [module_cells u_axil_regs] [module_cells u_cfg_reset_sync]]
set width [expr {$axi_east - $axi_west}]
set height [expr {ceil([cell_area $members] / $fence_density / $width / $row_height) * $row_height}]
fence u_axil_regs [list $axi_west [expr {$core_top - $row_height - $height}] $axi_east [expr {$core_top - $row_height}]] $members

# The register bridge sits under the AXI slave, from the corridor's west edge to the end of the AXI pins.
set axi_bottom [expr {$core_top - $row_height - $height}]
set members [module_cells u_reg_bridge]
set height [expr {ceil([cell_area $members] / $fence_density / ($axi_east - $corridor_west) / $row_height) * $row_height}]
fence u_reg_bridge [list $corridor_west [expr {$axi_bottom - $row_height - $height}] $axi_east \
  [expr {$axi_bottom - $row_height}]] $members

# CORRIDOR
# The band alignment and the packer share one fence in the corridor between the snapshot station and the
# register bridge, named after the packer (see fence_of_module). The fence leaves the corridor's east 45 um to
# the clock trunks, whose buffers the clock tree stage places 167 um and 147 um east of the corridor's west edge.
# With the register bridge in the middle of the corridor and the packer above it (run R05), the overflow rose
# from 872 to 1,825.
set packer_bottom [expr {$core_bottom + 2 * $row_height + $station_height(u_snapshot_south)}]
set packer_top [expr {$axi_bottom - 2 * $row_height - $height}]
fence u_packer [list [expr {$corridor_west + 2.0}] $packer_bottom [expr {$corridor_east - 45.0}] $packer_top] \
  [concat [module_cells u_packer] [module_cells u_band_align]]

write_db $build/2_1_floorplan.odb
