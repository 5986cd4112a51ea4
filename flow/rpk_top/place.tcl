source [file join [file dirname [info script]] load.tcl]
read_design $build/2_2_pdn.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports

# buffer_ports skips inputs under case analysis, and the test controls switch in shift mode.
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
}
claim_fence_cells

# FENCES SET ASIDE
# The global placer of this release diverges once the bank pairs' fences close the pin channels to the rest of
# the design. Global placement is therefore done in two steps, with fences set aside and put back by name.
set fences {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach group [$region getGroups] {
    dict set fences [$group getName] [list [$region getRegionType] $boxes [$group getInsts]]
  }
}
set bank_fences [lsearch -all -inline [dict keys $fences] u_bank*]
set other_fences [lsearch -all -inline -not [dict keys $fences] u_bank*]

proc set_aside {names} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] ni $names} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

proc put_back {fences names} {
  dict for {name fence} $fences {
    if {$name ni $names} continue
    lassign $fence type boxes members
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType $type
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
  }
}

# GLOBAL PLACEMENT OF THE TOP LOGIC
# The pin channels lose their rows for this step, so that no top cell settles in them.
set_aside $bank_fences
set channel_rows {}
foreach name $bank_fences {
  lassign [lindex [dict get $fences $name] 1 0] x1 y1 x2 y2
  lappend channel_rows {*}[remove_rows_in [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}
global_placement -density 0.65 -pad_left 1 -pad_right 1

# BANK PAIRS INTO THEIR CHANNELS
# With their rows back, each bank cell starts on the middle line of its own channel, and legalization inside the
# fence spreads the cells from there. A cell that meets an SRAM pin starts at the mean x of those pins, and the
# rest at the mean x of the pair's cells already started, so that no cell is drawn to a channel mouth by the
# logic outside. A second global placement of the bank pairs alone, with the other cells fixed, diverged in this
# release.
restore_rows $channel_rows
put_back $fences $bank_fences

proc mean_peer_x {inst peers} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 64} continue
    foreach peer_term [$net getITerms] {
      set peer [$peer_term getInst]
      if {$peer eq $inst || ![dict exists $peers $peer]} continue
      set box [$peer_term getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
  }
  return [expr {$count ? round($sum / $count) : ""}]
}

foreach name $bank_fences {
  lassign [dict get $fences $name] type boxes members
  lassign [lindex $boxes 0] x1 y1 x2 y2
  set middle [expr {($y1 + $y2) / 2}]
  set anchors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name/* [$inst getName]]} { dict set anchors $inst 1 }
  }
  set waiting {}
  foreach inst $members {
    set x [mean_peer_x $inst $anchors]
    if {$x eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}] $middle
  }
  set started {}
  foreach inst $members {
    if {$inst ni $waiting} { dict set started $inst 1 }
  }
  foreach inst $waiting {
    set x [mean_peer_x $inst $started]
    if {$x eq ""} { set x [expr {($x1 + $x2) / 2}] }
    $inst setLocation [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}] $middle
  }
}
detailed_placement -max_displacement {1000 1000}


detailed_placement -max_displacement {1000 1000}
estimate_parasitics -placement

# RESET TREES
# Each synchronized reset reaches its flops over the whole die, the core reset about 2,600 of them and the four
# partitions. Left to design repair it became a chain of small buffers, 6.3 ns long to the read engine (run
# R05). Each reset gets a designed tree instead: its loads are grouped by fence, and the loads outside fences by
# 400 um tiles, and each group gets a buffer at the centroid of its pins, reached from the synchronizer by a
# trunk of its own with a strong buffer every 350 um. Design repair then splits each group's net to the fanout
# limit.
set reset_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set reset_count 0
proc reset_buffer_at {x y input_net} {
  set block [ord::get_db_block]
  set name "reset_tree$::reset_count"
  incr ::reset_count
  set inst [odb::dbInst_create $block $::reset_buffer $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [group_at $x $y]
  if {$group ne "NULL"} { $group addInst $inst }
  return $output
}

proc reset_tree {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "place: no net $net_name" }
  set driver ""
  set groups {}
  set tile [ord::microns_to_dbu 400.0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$inst getGroup] ne "NULL"} {
      set key [[$inst getGroup] getName]
    } else {
      set key "tile_[expr {$x / $tile}]_[expr {$y / $tile}]"
    }
    dict lappend groups $key [list $iterm $x $y]
  }
  if {$driver eq ""} { error "place: net $net_name has no driver" }
  set box [$driver getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [ord::microns_to_dbu 350.0]
  set buffers 0
  dict for {key loads} $groups {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set end_x [expr {$sum_x / [llength $loads]}]
    set end_y [expr {$sum_y / [llength $loads]}]
    # Trunk buffers along the Manhattan path, upright first, then across.
    set feed $net
    # A trunk buffer within a quarter step of the leaf would only drive the leaf, so it is left out.
    set length [expr {abs($end_y - $root_y) + abs($end_x - $root_x)}]
    set pieces [expr {int($length / $step)}]
    if {$pieces > 0 && $length - $pieces * $step < $step / 4} { incr pieces -1 }
    for {set i 1} {$i <= $pieces} {incr i} {
      set run [expr {$i * $step}]
      if {$run <= abs($end_y - $root_y)} {
        set x $root_x
        set y [expr {$root_y + ($end_y > $root_y ? $run : -$run)}]
      } else {
        set y $end_y
        set rest [expr {$run - abs($end_y - $root_y)}]
        set x [expr {$root_x + ($end_x > $root_x ? $rest : -$rest)}]
      }
      set feed [reset_buffer_at $x $y $feed]
      incr buffers
    }
    set leaf [reset_buffer_at $end_x $end_y $feed]
    incr buffers
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  puts "place: reset tree of $net_name, [dict size $groups] groups, $buffers buffers"
}

reset_tree core_rst_n
reset_tree cfg_core_rst_n

# PARTITION PINS
# Design repair left every net on a partition pin as it was: reg_wdata[31] ran from the register bridge to all
# four partitions unbuffered, 0.81 pF on one flop, and partition outputs reached the corridor with slews of
# 3.5 ns (run R07). Each partition signal pin therefore gets a buffer of its own just outside it, which drives
# the pin or is driven by it, so that every long wire hangs on a standard cell that repair can work on. Clock and
# reset pins keep their designed trees.
#
# A pin that faces the plain channel between two partitions gets its buffer beyond the neighbour, on the pin's
# own track, because the channel has no rows: legalized to the channel's end, the east copy's ADC buffers drove
# 0.35 pF back to their pins and missed setup in flat timing by 0.2 ns (run R09). The wire then crosses the
# neighbour straight on Metal5.
set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
set beyond_neighbour 0
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpk_channel"} { lappend partition_boxes [$inst getBBox] }
}
set plain_channel [ord::microns_to_dbu 25.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpk_channel"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {clk rst_n}} continue
    # The buffer starts 6 um outside the edge that the pin lies on.
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [ord::microns_to_dbu 3.0]
    set outside [ord::microns_to_dbu 6.0]
    if {$x <= [$box xMin] + $gap} {
      set edge [$box xMin]
      foreach other $partition_boxes {
        if {[$other xMax] < [$box xMin] && [$box xMin] - [$other xMax] <= $plain_channel
            && $y > [$other yMin] && $y < [$other yMax]} {
          set edge [$other xMin]
          incr beyond_neighbour
        }
      }
      set x [expr {$edge - $outside - [$pin_buffer_master getWidth]}]
    } elseif {$x >= [$box xMax] - $gap} {
      set edge [$box xMax]
      foreach other $partition_boxes {
        if {[$other xMin] > [$box xMax] && [$other xMin] - [$box xMax] <= $plain_channel
            && $y > [$other yMin] && $y < [$other yMax]} {
          set edge [$other xMax]
          incr beyond_neighbour
        }
      }
      set x [expr {$edge + $outside}]
    } elseif {$y <= [$box yMin] + $gap} {
      set y [expr {[$box yMin] - $outside - [$pin_buffer_master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $outside}]
    }
    set name "partition_pin$pin_buffers"
    incr pin_buffers
    set buffer [odb::dbInst_create $block $pin_buffer_master $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $pin_net
    if {[$iterm isOutputSignal]} {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "place: $pin_buffers buffers at the partition pins, $beyond_neighbour of them beyond a neighbouring partition"

# FIELD BUSES
# The crossbar's write bus, bank addresses and bank selects reach up to eight pin channels across the field, and
# left to design repair they became buffer chains whose routed wires ran far from their global routes (run
# R06). Each such net gets a designed tree, rooted in a buffer beside its driver.
# - Write data and byte masks, whose loads spread along the whole channel: the root feeds one buffer at the west
#   end of every level's west channel, which drives the loads there and a buffer at the east end of the level's
#   east channel. Each channel half is so entered at its outer end, opposite the spine where the read return
#   leaves it.
# - Rows and selects, whose loads stand by the address pins in the middle of each strip and whose drivers stand
#   in the spine or north of it: the root feeds one buffer per level in the spine, which feeds one buffer per
#   group of at most eight loads of each pair at the group's centroid. Entered from the west end, the east pairs'
#   selects ran 2.9 mm for 0.6 mm of distance and missed setup by 0.1 ns after repair (run R07, first version).
set field_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set field_count 0
proc field_buffer_at {x y input_net group} {
  set block [ord::get_db_block]
  set name "field_tree$::field_count"
  incr ::field_count
  set inst [odb::dbInst_create $block $::field_buffer $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $inst }
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set channel_entry {}
set level_y {}
for {set pair 0} {$pair < 8} {incr pair} {
  set upper [[$block findInst "u_bank$pair/u_sram_even/u_macro"] getBBox]
  set lower [[$block findInst "u_bank$pair/u_sram_odd/u_macro"] getBBox]
  set inset [ord::microns_to_dbu 3.0]
  set x [expr {$pair < 4 ? [$upper xMin] + $inset : [$upper xMax] - $inset - [$field_buffer getWidth]}]
  set y [expr {([$upper yMin] + [$lower yMax]) / 2}]
  dict set channel_entry $pair [list $x $y]
  if {$pair < 4} { dict set level_y $pair $y }
}
set west_strip [[$block findInst "u_bank0/u_sram_even/u_macro"] getBBox]
set east_strip [[$block findInst "u_bank4/u_sram_even/u_macro"] getBBox]
set spine_x [expr {([$west_strip xMax] + [$east_strip xMin]) / 2}]

set field_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  set spread 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^u_bank([0-7])/} [[$iterm getInst] getName] -> pair]} {
      dict lappend loads $pair $iterm
      if {[regexp {/(data_in|byte_mask)\[} [[$iterm getInst] getName]]} { set spread 1 }
    } else {
      set loads ""
      break
    }
  }
  if {$driver eq "" || ![string match u_bank_xbar/* [[$driver getInst] getName]] || ![dict size $loads]} continue
  set root [field_buffer_at {*}[pin_point $driver] $net NULL]
  for {set level 0} {$level < 4} {incr level} {
    set east [expr {$level + 4}]
    set pairs [lmap pair [list $level $east] { expr {[dict exists $loads $pair] ? $pair : [continue]} }]
    if {![llength $pairs]} continue
    if {$spread} {
      set west_net [field_buffer_at {*}[dict get $channel_entry $level] $root [$block findGroup u_bank$level]]
      if {$level in $pairs} { move_loads [dict get $loads $level] $west_net }
      if {$east in $pairs} {
        move_loads [dict get $loads $east] \
          [field_buffer_at {*}[dict get $channel_entry $east] $west_net [$block findGroup u_bank$east]]
      }
      continue
    }
    set feed [field_buffer_at $spine_x [dict get $level_y $level] $root NULL]
    foreach pair $pairs {
      set pair_loads [lsort -integer -index 1 [lmap iterm [dict get $loads $pair] { list $iterm {*}[pin_point $iterm] }]]
      set groups [expr {int(ceil([llength $pair_loads] / 8.0))}]
      set size [expr {int(ceil([llength $pair_loads] / double($groups)))}]
      for {set first 0} {$first < [llength $pair_loads]} {incr first $size} {
        set group [lrange $pair_loads $first [expr {$first + $size - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        move_loads [lmap load $group { lindex $load 0 }] [field_buffer_at $x $y $feed [$block findGroup u_bank$pair]]
      }
    }
  }
  incr field_nets
}
puts "place: $field_nets crossbar nets into the bank channels, $field_count field buffers"
claim_fence_cells
pull_into_fences
detailed_placement -max_displacement {1000 1000}
estimate_parasitics -placement

# DESIGN REPAIR
# Repair drops buffers along straight lines, some of them over the partitions and SRAMs, so legalization may move
# a cell up to 1 mm.
repair_design
claim_fence_cells
pull_into_fences
detailed_placement -max_displacement {1000 1000}
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -repair_tns 100

remove_rebuffer_chains
claim_fence_cells
pull_into_fences
detailed_placement -max_displacement {1000 1000}
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_place.odb
