source [file join [file dirname [info script]] load.tcl]
read_design $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/rpk_top.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# FENCES
# The fences have done their work once the clock tree is placed. They go now, so that diodes and repair buffers
# are legalized beside the pins they serve: an SRAM pin lies inside its pair's fence, which would hold a diode out
# (DPL-0036), and claiming cells for fences here pulled a clock branch buffer 1.3 mm into the south snapshot
# station's fence and doubled the clock skew (run R05).
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# TIE CELLS AT THE SRAM PINS
# The floorplan lets eight test pins of one SRAM share a tie cell in the netlist's order, so a tie net could run
# along hundreds of microns of the strip's pin row. The kit's antenna deck counts no tie cell as a diode, and
# read an SRAM input gate beside the tied address test pins at 216 over Metal2 (run R14), where check_antennas,
# which counts the tie cell's diffusion, passed the pins. Before routing, the tie pins of each SRAM are shared
# out again eight at a time in their order along the strip, and each tie cell moves to the middle of its new
# pins. No other cell moves.
set moved_ties 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set ties {}
    set pins {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach driver [$net getITerms] {
        if {[[[$driver getInst] getMaster] getName] ne $master_name} continue
        dict set ties [[$driver getInst] getName] $driver
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
      }
    }
    if {![llength $pins]} continue
    # Each of these tie cells serves this SRAM alone.
    foreach {name driver} $ties {
      foreach load [[$driver getNet] getITerms] {
        if {$load ne $driver && [$load getInst] ne $sram} { error "global_route: tie cell $name serves more than [$sram getName]" }
      }
    }
    set pins [lsort -integer -index 0 $pins]
    set drivers [dict values $ties]
    if {[llength $drivers] != (([llength $pins] + 7) / 8)} {
      error "global_route: [llength $drivers] $master_name cells for [llength $pins] pins of [$sram getName]"
    }
    for {set index 0} {$index < [llength $drivers]} {incr index} {
      set driver [lindex $drivers $index]
      set group [lrange $pins [expr {8 * $index}] [expr {8 * $index + 7}]]
      foreach pin $group {
        set iterm [lindex $pin 1]
        $iterm disconnect
        $iterm connect [$driver getNet]
      }
      set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      set tie [$driver getInst]
      $tie setLocation $x [lindex [$tie getLocation] 1]
      incr moved_ties
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "global_route: $moved_ties tie cells at the SRAM pins shared out again along their strips"

# DIODES AT THE PARTITION OUTPUTS
# The partition protects its own inputs with a diode beside each pin, and its abstract gives every pin's gate
# and diffusion area, so check_antennas and the repair below judge the nets that cross its edge. The driver's
# diffusion inside the partition is joined to a top net only at the pin's layer, though, so a gate that a
# partition output drives gets a diode beside it as well. Each diode starts at its gate and is legalized
# with the rest.
set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpk_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set box [$load getBBox]
      set diode [odb::dbInst_create $block $diode_master "edge_diode$diode_count"]
      incr diode_count
      [$diode findITerm A] connect $net
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
    }
  }
}
puts "global_route: $diode_count diodes beside gates that the partitions drive"

# SCAN ENABLE
# The chains were stitched after placement, and every design repair since took the scan enable for a constant
# under the functional case analysis, which left it on one buffer with 2,790 loads (run R06). It is repaired
# here with the test controls free, on placement parasitics: on global-route parasitics the net of 2,790
# terminals overran the router's edge usage (GRT-0228).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement {1000 1000}
global_connect

# ROUTING RESOURCES
close_sram_metal4
routing_resources

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -guide_file $build/reports/route.guide \
  -congestion_report_file $build/reports/route_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_timing_summary global_route_before_repair

# REPAIR ON ROUTED WIRES
# Setup is repaired at the slow corner and hold at both, with the test controls left free so that the shift
# paths get their hold repair too.
repair_design
# Rebuffer chains are not removed here: with global routes in place, remove_buffers crashed in the router's
# net removal (signal 11 in grt::GlobalRouter::removeNet, run R09). The repair stage after routing works on the
# extracted wires.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt

# ANTENNAS
# Diodes go in at global route, so that detailed routing connects them in its first pass.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_timing_summary global_route

write_db $build/5_1_global_route.odb
