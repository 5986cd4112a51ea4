source [file join [file dirname [info script]] load.tcl]
read_design $build/3_scan.odb

# CLOCK WIRES
# The kit's estimate for clock wires (2.49 ohm/um) made the wire-heavy taps 0.3 to 0.4 ns later than they came
# out routed, while the snapshot stations, whose short taps are mostly delay cells, came out as estimated. The
# stations, matched to the estimate, ended 0.40 ns after the routed mean (run R06). Metal4's figures put every
# tap within 0.12 ns of its routed latency, so the tree is built and matched with them.
set_wire_rc -clock -resistance 6.31424E-04 -capacitance 1.66454E-04
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set delay_cell [[ord::get_db] findMaster sg13g2_buf_2]

# SINKS OFF THE REGISTER TREE
# The SRAM and partition clock pins leave clk before the tree is built, so that the tree builder balances the
# top registers alone. Each gets its own branch afterwards.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $sram_master} { lappend sram_pins $iterm }
  if {[$master getName] eq "rpk_channel"} { lappend partition_pins $iterm }
}
if {[llength $sram_pins] != 16 || [llength $partition_pins] != 4} {
  error "cts: clk reaches [llength $sram_pins] SRAMs and [llength $partition_pins] partitions, expected 16 and 4"
}
foreach iterm [concat $sram_pins $partition_pins] { $iterm disconnect }

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc root_loads {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# BRANCH BUILDING
# A branch buffer is placed at a point given in microns and driven by the net given. It joins the fence given,
# or the one it stands in.
set branch_count 0
proc branch_buffer {master x y input_net {group ""}} {
  set block [ord::get_db_block]
  set name "clock_branch$::branch_count"
  incr ::branch_count
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$group eq ""} { set group [group_at [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] }
  if {$group ne "NULL"} { $group addInst $inst }
  return $output
}

# Buffers every 350 um along a path of points, the last one at the path's end. Returns the last buffer's net.
proc branch_path {points input_net} {
  set step 350.0
  set net $input_net
  lassign [lindex $points 0] x0 y0
  set net [branch_buffer $::clock_buffer $x0 $y0 $net]
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $step)))}]
    for {set i 1} {$i <= $pieces} {incr i} {
      set x [expr {$x0 + ($x1 - $x0) * $i / double($pieces)}]
      set y [expr {$y0 + ($y1 - $y0) * $i / double($pieces)}]
      set net [branch_buffer $::clock_buffer $x $y $net]
    }
    lassign $point x0 y0
  }
  return $net
}

proc box_microns {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# SRAM BRANCH
# The branch leaves the south clock pin, runs east under the memory field and up the middle of the spine, and
# splits there into a balanced tree: north and south halves, one buffer per level in the spine, and one leaf
# in the middle of each pin channel, where the two clock pins of the pair face each other at x = 386.4 um.
set pairs {}
foreach iterm $sram_pins {
  regexp {^u_bank([0-7])} [[$iterm getInst] getName] -> pair
  dict lappend pairs $pair $iterm
}
lassign [box_microns [$block findInst "u_bank0/u_sram_even/u_macro"]] west_x1 - west_x2
lassign [box_microns [$block findInst "u_bank4/u_sram_even/u_macro"]] east_x1
lassign [box_microns [$block findInst "u_bank3/u_sram_odd/u_macro"]] - field_bottom
set spine_x [expr {($west_x2 + $east_x1) / 2}]
set level_y {}
for {set level 0} {$level < 4} {incr level} {
  lassign [box_microns [$block findInst "u_bank$level/u_sram_even/u_macro"]] - channel_top
  lassign [box_microns [$block findInst "u_bank$level/u_sram_odd/u_macro"]] - - - channel_bottom
  lappend level_y [expr {($channel_top + $channel_bottom) / 2}]
}
set north_y [expr {([lindex $level_y 0] + [lindex $level_y 1]) / 2}]
set south_y [expr {([lindex $level_y 2] + [lindex $level_y 3]) / 2}]
set middle_y [expr {($north_y + $south_y) / 2}]
set under_field [expr {$field_bottom - 40.0}]

# The spine tree from a given net: a path under the field and up the spine, then north and south halves, one
# buffer per level and one leaf per pin channel at the x given for each pair. Returns the leaf nets by pair.
proc spine_tree {input_net leaf_x} {
  global pin_x core_bottom spine_x under_field middle_y north_y south_y level_y clock_buffer block
  set trunk [branch_path [list [list $pin_x [expr {$core_bottom + 10.0}]] [list $spine_x $under_field] \
    [list $spine_x $middle_y]] $input_net]
  set halves [list [branch_buffer $clock_buffer $spine_x $north_y $trunk] \
    [branch_buffer $clock_buffer $spine_x $south_y $trunk]]
  set leaves {}
  for {set level 0} {$level < 4} {incr level} {
    set level_net [branch_buffer $clock_buffer $spine_x [lindex $level_y $level] [lindex $halves [expr {$level / 2}]]]
    foreach pair [list $level [expr {$level + 4}]] {
      dict set leaves $pair [branch_buffer $clock_buffer [dict get $leaf_x $pair] [lindex $level_y $level] $level_net \
        [$block findGroup u_bank$pair]]
    }
  }
  return $leaves
}

set sram_x {}
dict for {pair pins} $pairs {
  set box [[lindex $pins 0] getBBox]
  dict set sram_x $pair [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set before [root_loads clk]
dict for {pair leaf} [spine_tree $clock_net $sram_x] {
  foreach iterm [dict get $pairs $pair] { $iterm connect $leaf }
}

set sram_root {}
foreach iterm [root_loads clk] {
  if {$iterm ni $before} { lappend sram_root $iterm }
}

# REGISTER TAPS
# The top registers hang from twelve taps: one in the middle of each pin channel for its bank pair's registers,
# reached through a spine tree of their own, one each for the read engine's fence and the two snapshot stations,
# and one at the centroid of all the others, reached from the pin up the corridor. The tree builder then builds a tree under each tap alone, so that no buffer of it lands on an
# SRAM, and the taps are balanced against each other by delay in front of their last buffers. A root buffer
# beside the pin feeds all twelve, and the register group's delay goes in front of it.
set register_root [branch_buffer $clock_buffer $pin_x [expr {$core_bottom + 30.0}] $clock_net]
set register_roots [list [[clock_driver $register_root] findITerm A]]
set tap_sinks {}
set fence_sinks {}
set gate_sinks {}
set others {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
  set inst [$iterm getInst]
  set group [$inst getGroup]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    if {$group eq "NULL"} { error "cts: clock gate [$inst getName] stands in no fence" }
    dict lappend gate_sinks [$group getName] $iterm
  } elseif {$group ne "NULL" && [regexp {^u_bank([0-7])$} [$group getName] -> pair]} {
    dict lappend tap_sinks $pair $iterm
  } elseif {$group ne "NULL" && [$group getName] in {u_read_engine u_snapshot_south u_snapshot_north}} {
    dict lappend fence_sinks [$group getName] $iterm
  } else {
    lappend others $iterm
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set channel_x {}
dict for {pair pins} $pairs {
  lassign [box_microns [[lindex $pins 0] getInst]] x1 - x2
  dict set channel_x $pair [expr {($x1 + $x2) / 2}]
}
set taps {}
dict for {pair leaf} [spine_tree $register_root $channel_x] {
  foreach iterm [dict get $tap_sinks $pair] {
    $iterm disconnect
    $iterm connect $leaf
  }
  dict set taps bank$pair $leaf
}
set others_x [ord::dbu_to_microns [expr {round($sum_x / [llength $others])}]]
set others_y [ord::dbu_to_microns [expr {round($sum_y / [llength $others])}]]
set leaf [branch_path [list [list $pin_x [expr {$core_bottom + 50.0}]] [list $pin_x $others_y] \
  [list $others_x $others_y]] $register_root]
foreach iterm $others {
  $iterm disconnect
  $iterm connect $leaf
}
dict set taps others $leaf

# The read engine's registers and each snapshot station's get a tap of their own at their centroid, because
# they hold the record and snapshot port registers, which must stay within 300 ps of the group's mean. On the
# tap for all the other registers the south station came out 0.44 ns after the mean at the fast corner (run
# R05). The read engine is reached up the corridor 10 um west of the other registers' trunk and along the
# ground above the field, the north station up the corridor 30 um west of it, and the south station straight
# from the root.
lassign [box_microns [$block findInst "u_bank0/u_sram_even/u_macro"]] - - - field_top
set lanes [dict create u_read_engine -10.0 u_snapshot_north -30.0 u_snapshot_south 0.0]
dict for {name sinks} $fence_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap_x [ord::dbu_to_microns [expr {round($sum_x / [llength $sinks])}]]
  set tap_y [ord::dbu_to_microns [expr {round($sum_y / [llength $sinks])}]]
  set lane_x [expr {$pin_x + [dict get $lanes $name]}]
  if {$name eq "u_read_engine"} {
    set lane_y [expr {$field_top + 10.0}]
    set points [list [list $lane_x [expr {$core_bottom + 50.0}]] [list $lane_x $lane_y] [list $tap_x $lane_y] \
      [list $tap_x $tap_y]]
  } elseif {$name eq "u_snapshot_north"} {
    set points [list [list $lane_x [expr {$core_bottom + 50.0}]] [list $lane_x $tap_y] [list $tap_x $tap_y]]
  } else {
    set points [list [list $tap_x $tap_y]]
  }
  set leaf [branch_path $points $register_root]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  dict set taps [string map {u_ {}} $name] $leaf
}
# GATED TAPS
# Each clock gate drives a tree of its own, and with it delays its registers by 0.5 ns or more at slow. The
# gates of a unit hang from a tap of their own beside the unit's register tap, driven from the same net, so
# that the gated registers are matched by delay like any other tap and the free registers of the unit stay at
# the group's mean. Without a tree, copies of the size-1 gate with six registers each gave the read engine's
# queue a clock slew of up to 243 ps at typical (run R24).
dict for {fence gates} $gate_sinks {
  if {[regexp {^u_bank([0-7])$} $fence -> pair]} {
    set tap bank$pair
  } else {
    set tap [string map {u_ {}} $fence]
  }
  if {![dict exists $taps $tap]} { error "cts: the clock gates of $fence have no register tap beside them" }
  set sibling [clock_driver [dict get $taps $tap]]
  lassign [$sibling getLocation] x y
  set net [branch_buffer [$sibling getMaster] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [[$sibling findITerm A] getNet] [$sibling getGroup]]
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $net
  }
  dict set taps ${tap}_gated $net
}

set tap_of {}
dict for {name net} $taps {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    dict set tap_of [string map {\\ {}} "[$inst getName]/CLK"] $name
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$gated isInputSignal]} { dict set tap_of [string map {\\ {}} "[[$gated getInst] getName]/CLK"] $name }
    }
  }
}

# The cfg_clk registers, the AXI slave and its reset synchronizer, all stand in the AXI fence under the north
# pins. They get a tap at their centroid, reached from the cfg_clk pin up the corridor 50 um west of the other
# registers' trunk. Built by the tree builder from the south pin, the tree's upper buffers served the fence
# alone, were pulled into it, and left the registers 0.38 ns after the clk mean at slow (run R07).
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$cfg_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend cfg_sinks $iterm
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set tap_x [ord::dbu_to_microns [expr {round($sum_x / [llength $cfg_sinks])}]]
set tap_y [ord::dbu_to_microns [expr {round($sum_y / [llength $cfg_sinks])}]]
set cfg_pin_box [lindex [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBoxes] 0]
set cfg_pin_x [ord::dbu_to_microns [expr {([$cfg_pin_box xMin] + [$cfg_pin_box xMax]) / 2}]]
set lane_x [expr {$pin_x - 50.0}]
set cfg_tap [branch_path [list [list $cfg_pin_x [expr {$core_bottom + 40.0}]] [list $lane_x [expr {$core_bottom + 40.0}]] \
  [list $lane_x $tap_y] [list $tap_x $tap_y]] $cfg_net]
foreach iterm $cfg_sinks {
  $iterm disconnect
  $iterm connect $cfg_tap
}

# TREES UNDER THE TAPS
# Liberty limits every pin to a fanout of 8, the clock tree too, so leaf clusters hold at most 8 sinks. The
# tree builder's dummy loads, 70 cells that drove nothing (run R06), are not used: the taps are matched by delay.
# The builder's sg13g2_buf_16 buffers drew 9.4 mW of the top's own 51.5 mW (run R22), so the list stops at
# sg13g2_buf_8 and the leaves are sg13g2_buf_2, as in the partition.
set tree_nets [list [$cfg_tap getName]]
dict for {name net} $taps { lappend tree_nets [$net getName] }
# The gates' output nets keep names like u_read_engine/entry_clk[0], which the tree builder cannot look up, so
# they are renamed first.
set gated_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  $gated rename "gated_clock$gated_count"
  incr gated_count
  $gated setSigType CLOCK
  lappend tree_nets [$gated getName]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_2 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets -dont_use_dummy_load

# The tree builder holds its leaf clusters to 8 sinks, but not its root level: the root buffers of two bank
# taps drove 16 (run R06). Any clock net with more than 8 loads is split into groups of at most 8 by
# position, each behind a buffer of its own at the group's centroid. The tap delays are matched after this.
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
      set output [branch_buffer [$driver getMaster] $x $y $net]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
    }
    incr splits
  }
  puts "cts: $splits clock nets split to a fanout of 8"
}
split_clock_fanout
set register_roots_cfg [root_loads cfg_clk]

# PARTITION TAPS
# Each partition clock pin gets its own chain, along the open ground above or below the cluster, so that its
# delay can be set alone. The north row is reached up the corridor.
set partition_taps {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set tap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set tap_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$iterm getInst] getOrient] eq "MX"} {
    set lane [expr {$tap_y - 20.0}]
    set points [list [list $pin_x [expr {$core_bottom + 20.0}]] [list $pin_x $lane] [list $tap_x $lane]]
  } else {
    set lane [expr {$tap_y + 20.0}]
    set points [list [list [expr {$pin_x - 20.0}] [expr {$core_bottom + 20.0}]] [list [expr {$pin_x - 20.0}] $lane] \
      [list $tap_x $lane]]
  }
  set net [branch_path $points $clock_net]
  $iterm connect $net
  dict set partition_taps [[$iterm getInst] getName] $iterm
}

claim_fence_cells
pull_into_fences
detailed_placement -max_displacement {1000 1000}

# DELAY MATCHING
# Latencies are read with propagated clocks on placement parasitics, as the mean of early and late arrival. The
# register group must trail the SRAM branch by the planned offset, and each partition's registers, behind their
# own insertion delay, must meet the group's mean. Delay goes in front of the register trees' roots, or in
# front of a partition's last tap buffer.
set ::clock_tree_built 1
set sram_offset_target 1.15
set delay_tolerance 0.04
set partition_latency {}
foreach corner {slow fast} file {rpk_channel_slow_1p08V_125C.lib rpk_channel_fast_1p32V_m40C.lib} {
  set liberty [open $channel_views/$file]
  set text [read $liberty]
  close $liberty
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> low] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> high]} {
    error "cts: $file gives no clock tree path of the partition"
  }
  dict set partition_latency $corner [expr {($low + $high) / 2}]
}
puts "cts: partition insertion delay [dict get $partition_latency slow] ns slow, [dict get $partition_latency fast] ns fast"

proc pin_latency {iterm corner} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

proc measure {} {
  estimate_parasitics -placement
  set result {}
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {slow fast} {
    foreach clock {clk cfg_clk} {
      set values {}
      dict for {pin corners} [dict get $registers $clock] { lappend values [dict get $corners $corner] }
      dict set result $clock $corner [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    set sums {}
    dict for {pin corners} [dict get $registers clk] {
      set name [string map {\\ {}} [sta::get_full_name $pin]]
      if {![dict exists $::tap_of $name]} { error "cts: register clock pin $name is on no tap" }
      dict lappend sums [dict get $::tap_of $name] [dict get $corners $corner]
    }
    dict for {tap values} $sums {
      dict set result tap $tap $corner [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    set latest 0.0
    set earliest 1e9
    foreach iterm $::sram_pins {
      set latency [pin_latency $iterm $corner]
      set latest [expr {max($latest, $latency)}]
      set earliest [expr {min($earliest, $latency)}]
    }
    dict set result sram_latest $corner $latest
    dict set result sram_earliest $corner $earliest
    dict for {name iterm} $::partition_taps {
      dict set result partition $name $corner [pin_latency $iterm $corner]
    }
  }
  return $result
}

proc add_delay {loads name} {
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set inst [odb::dbInst_create $block $::delay_cell "${name}$::branch_count"]
  incr ::branch_count
  set output [odb::dbNet_create $block "[$inst getName]_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [[[lindex $loads 0] getInst] getGroup]
  if {$group ne "NULL"} { $group addInst $inst }
  return [$inst findITerm A]
}

# The delay is a chain of small buffers rather than delay cells, so that it scales from the slow to the fast
# corner as the branches and the partition's own tree do. A first buffer shows the step, most of the rest is
# added in one go, and single buffers finish the match.
proc delay_until {loads prefix path target} {
  set latency [dict get $::latencies {*}$path]
  if {$latency >= $target - $::delay_tolerance} return
  set loads [list [add_delay $loads $prefix]]
  set ::latencies [measure]
  set step [expr {[dict get $::latencies {*}$path] - $latency}]
  set latency [dict get $::latencies {*}$path]
  set count [expr {$step > 0.005 ? int(floor(($target - $latency) / $step)) : 0}]
  for {set i 0} {$i < $count} {incr i} { set loads [list [add_delay $loads $prefix]] }
  if {$count > 0} { set ::latencies [measure] }
  for {set i 0} {$i < 4 && [dict get $::latencies {*}$path] < $target - $::delay_tolerance} {incr i} {
    set loads [list [add_delay $loads $prefix]]
    set ::latencies [measure]
  }
}

set latencies [measure]
set latest 0.0
dict for {tap corners} [dict get $latencies tap] { set latest [expr {max($latest, [dict get $corners slow])}] }
dict for {tap net} $taps {
  delay_until [list [[clock_driver $net] findITerm A]] tap_delay [list tap $tap slow] $latest
}
set needed [expr {[dict get $latencies sram_latest slow] + $sram_offset_target}]
dict for {name corners} [dict get $latencies partition] {
  set needed [expr {max($needed, [dict get $corners slow] + [dict get $partition_latency slow])}]
}
delay_until $register_roots clock_delay {clk slow} $needed
puts [format "cts: register group %.3f ns at slow, %.3f ns needed" [dict get $latencies clk slow] $needed]

dict for {name iterm} $partition_taps {
  set target [expr {[dict get $latencies clk slow] - [dict get $partition_latency slow]}]
  delay_until [list [[clock_driver [$iterm getNet]] findITerm A]] partition_delay [list partition $name slow] $target
}
delay_until $register_roots_cfg cfg_clock_delay {cfg_clk slow} [dict get $latencies clk slow]
delay_until $sram_root sram_delay {sram_latest slow} [expr {[dict get $latencies clk slow] - $sram_offset_target}]

foreach corner {slow fast} {
  dict for {tap corners} [dict get $latencies tap] {
    puts [format "cts: %s: tap %s registers at %.3f ns" $corner $tap [dict get $corners $corner]]
  }
  puts [format "cts: %s: clk %.3f, cfg_clk %.3f, SRAM %.3f to %.3f, offset %.3f to %.3f ns" $corner \
    [dict get $latencies clk $corner] [dict get $latencies cfg_clk $corner] \
    [dict get $latencies sram_earliest $corner] [dict get $latencies sram_latest $corner] \
    [expr {[dict get $latencies clk $corner] - [dict get $latencies sram_latest $corner]}] \
    [expr {[dict get $latencies clk $corner] - [dict get $latencies sram_earliest $corner]}]]
  dict for {name corners} [dict get $latencies partition] {
    puts [format "cts: %s: %s clock pin %.3f ns, with its insertion delay %.3f ns" $corner $name \
      [dict get $corners $corner] [expr {[dict get $corners $corner] + [dict get $partition_latency $corner]}]]
  }
}

claim_fence_cells
pull_into_fences
detailed_placement -max_displacement {1000 1000}

# TIMING ON THE BUILT TREE
# The constraints are read again with the tree in place, so that the port budgets count from the register
# group's mean arrival. Setup is repaired at the slow corner and hold at both.
read_sdc constraints/rpk_top.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05
claim_fence_cells
pull_into_fences
detailed_placement -max_displacement {1000 1000}

# TAPS AFTER LEGALIZATION
# Legalization and repair after the delay matching left the south snapshot station's tap 0.35 ns after the
# register mean, while it had met the mean when its delay was set (run R07). Each tap is read again, and a tap
# more than the tolerance late loses buffers of its delay chain, nearest the tap first.
proc trim_until {name tap_net target} {
  for {set round 0} {$round < 3} {incr round} {
    set latency [dict get $::latencies tap $name slow]
    if {$latency <= $target + $::delay_tolerance} return
    set removed 0
    set count [expr {max(1, int(floor(($latency - $target) / 0.1)))}]
    for {set i 0} {$i < $count} {incr i} {
      set tap_input [[clock_driver $tap_net] findITerm A]
      set chain_net [$tap_input getNet]
      set delay [clock_driver $chain_net]
      if {$delay eq "" || ![string match tap_delay* [$delay getName]]} break
      set feed [[$delay findITerm A] getNet]
      $tap_input disconnect
      $tap_input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $chain_net
      incr removed
    }
    if {!$removed} return
    set ::latencies [measure]
    puts [format "cts: tap %s lost %d delay buffers, now %.3f ns against %.3f ns" $name $removed \
      [dict get $::latencies tap $name slow] $target]
  }
}
set latencies [measure]
dict for {tap net} $taps {
  trim_until $tap $net [dict get $latencies clk slow]
}
foreach corner {slow fast} {
  puts [format "cts: %s after legalization: clk %.3f, cfg_clk %.3f, taps %s ns" $corner \
    [dict get $latencies clk $corner] [dict get $latencies cfg_clk $corner] \
    [join [lmap {tap corners} [dict get $latencies tap] { format "%s %.3f" $tap [dict get $corners $corner] }] ", "]]
}
detailed_placement -max_displacement {1000 1000}
check_placement -verbose

global_connect
write_db $build/5_cts.odb
