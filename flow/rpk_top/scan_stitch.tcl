source [file join [file dirname [info script]] load.tcl]
read_design $build/3_place.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# CLOCK OF A FLOP
# The clock pin's net is followed back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY CLOCK
set flops {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port $inst]
  if {![dict exists $flops $clock]} { error "scan: [$inst getName] is clocked from '$clock'" }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}
puts "scan: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops cfg_clk]] cfg_clk flops"

# ORDER BY LOCATION
# The flops are visited in horizontal bands from north to south, alternately west to east and east to west, so
# that a chain moves from one bank channel to the next only beyond the ends of the memory columns, where the
# strips block nothing. Band edges lie in the gaps between the SRAM pairs and at the field's north and south
# edges. Inside a band the flops go in columns 20 um wide, up one column and down the next.
set band_edges {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank[0-3]\W+u_sram_odd\W+u_macro$} [$inst getName]]} {
    lappend band_edges [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
  if {[regexp {^u_bank0\W+u_sram_even\W+u_macro$} [$inst getName]]} {
    set field_top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
set band_edges [lsort -real -decreasing [concat $field_top $band_edges]]
if {[llength $band_edges] != 5} { error "scan: found [llength $band_edges] band edges in the memory field, expected 5" }

proc band_of {y edges} {
  set band 0
  foreach edge $edges {
    if {$y >= $edge} { return $band }
    incr band
  }
  return $band
}

proc serpentine {flops edges} {
  set column_width [ord::microns_to_dbu 20.0]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set band [band_of [ord::dbu_to_microns $y] $edges]
    set column [expr {$x / $column_width}]
    if {$band % 2} { set column [expr {-$column}] }
    set height [expr {abs($column) % 2 ? $y : -$y}]
    lappend keyed [list $band $column $height $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# CHAINS
# The clk flops are cut into three chains of equal length in that order, scan_in and scan_out 8 to 10, and the
# cfg_clk flops form chain 11. No chain may end on the first stage of a reset synchronizer, whose output the
# chain would otherwise carry straight to a port: such a last flop changes places with the one before it.
set clk_order [serpentine [dict get $flops clk] $band_edges]
set cfg_order [serpentine [dict get $flops cfg_clk] $band_edges]
set total [llength $clk_order]
set chains {}
for {set k 0} {$k < 3} {incr k} {
  set first [expr {$k * $total / 3}]
  set last [expr {($k + 1) * $total / 3 - 1}]
  dict set chains [expr {8 + $k}] [lrange $clk_order $first $last]
}
dict set chains 11 $cfg_order

dict for {index members} $chains {
  if {[llength $members] > 1250} { error "scan: chain $index has [llength $members] flops, more than 1,250" }
  if {[regexp {reset_sync\W+first_stage} [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    dict set chains $index $members
  }
}

# STITCH
# Every scan enable joins the output of the scan_en port buffer. The scan outputs are tied low in the RTL, so
# each tie cell goes and the port joins the last flop's output.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match scan_en_port_buffer* [[[lindex $port_loads 0] getInst] getName]]} {
  error "scan: scan_en does not drive its port buffer alone"
}
set scan_enable [[[lindex $port_loads 0] getInst] findITerm X]
set scan_enable [$scan_enable getNet]

# Every scan port meets a buffer of its own beside its pin. The RTL leaves the top's own scan inputs unread and
# their outputs tied, so the port buffers placed before stitching missed them (run R06).
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
proc scan_port_buffer {bterm input_net output_net} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$bterm getName]]_port_buffer"
  set inst [odb::dbInst_create $block $::port_buffer_master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + [ord::microns_to_dbu 3.78]}]
  $inst setPlacementStatus PLACED
}

proc buffered_input {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_port"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  if {[llength $loads] > 0} { error "scan: [$bterm getName] already reaches [llength $loads] pins" }
  set buffered [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_buffered"]
  scan_port_buffer $bterm $net $buffered
  return $buffered
}

dict for {index members} $chains {
  set previous [buffered_input [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      $output connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
      error "scan: scan_out\[$index\] is driven by [[$iterm getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  $port disconnect
  odb::dbNet_destroy $tied
  set output_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $port connect $output_net
  scan_port_buffer $port $previous $output_net
  puts [format "scan: chain %d of %d flops, from %s to %s" $index [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# REPAIR AND LEGALIZATION
# The scan enable now reaches every flop and the chain ends run to the south test pins, so both are buffered.
estimate_parasitics -placement
repair_design
claim_fence_cells
pull_into_fences
detailed_placement -max_displacement {1000 1000}
check_placement -verbose

global_connect
write_db $build/3_scan.odb
