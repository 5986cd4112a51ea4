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
    set length [expr {abs($end_y - $root_y) + abs($end_x - $root_x)}]
    set pieces [expr {int($length / $step)}]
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
