# VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set channel_views $::env(CHANNEL_VIEWS)
set build $::env(TOP_BUILD)

# MACRO ABSTRACTS
# The true abstracts, and the obstruction shapes that stand over each placed copy of a macro while the
# stages up to global routing read it without obstructions. A mirrored copy's shapes are counted down from its
# top edge.
set sram_lef $sram_views/lef/$sram_master.lef
set channel_lef $channel_views/rpk_channel.lef

proc copy_without_obstructions {lef_file copy_file} {
  set source [open $lef_file]
  set copy [open $copy_file w]
  set in_obstruction 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {!$in_obstruction} { puts $copy $line }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  }
  close $source
  close $copy
}

proc copy_obstructions {master_name lef_file} {
  set shapes {}
  set layer ""
  set in_obstruction 0
  set file [open $lef_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    }
  }
  close $file
  if {![llength $shapes]} { error "abstract: $lef_file has no obstructions" }
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} { error "abstract: [$inst getName] is placed $orientation" }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set height [$box getDY]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      set x1 [expr {$x0 + [ord::microns_to_dbu $x1]}]
      set x2 [expr {$x0 + [ord::microns_to_dbu $x2]}]
      set y1 [ord::microns_to_dbu $y1]
      set y2 [ord::microns_to_dbu $y2]
      if {$orientation eq "MX"} {
        lassign [list [expr {$y0 + $height - $y2}] [expr {$y0 + $height - $y1}]] y1 y2
      } else {
        lassign [list [expr {$y0 + $y1}] [expr {$y0 + $y2}]] y1 y2
      }
      lappend placed [list $layer $x1 $y1 $x2 $y2]
    }
  }
  return $placed
}

# CORNERS
# Setup is judged at the slow corner, hold at both.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner slow $channel_views/rpk_channel_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib
read_liberty -corner fast $channel_views/rpk_channel_fast_1p32V_m40C.lib

proc read_design {odb} {
  read_db $odb
  read_sdc constraints/rpk_top.sdc
  source $::platform_dir/setRC.tcl
}

# Cells that the tools add join the fence of their module, which has the module instance's name. Buffers,
# inverters and ties outside any module join the fence of the one group that they serve, or of the fence they
# stand in if they serve it among others, or else they would be pushed out of it. A bank pair's SRAMs stand for
# its fence. Membership is decided on the groups as they stood before the call, so that no claim spreads along
# a chain.
# The record buffer shares the read engine's fence, the band alignment the packer's, and the cfg_clk reset
# synchronizer the AXI slave's.
set fence_of_module {u_record_buffer u_read_engine u_band_align u_packer u_cfg_reset_sync u_axil_regs}

set placed_by_stage {^(field_tree|partition_pin|clock_branch|tap_delay|clock_delay|partition_delay|sram_delay|cfg_clock_delay)\d+$}

proc claim_fence_cells {} {
  set block [ord::get_db_block]
  set claims {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    # The field trees' and partition pins' buffers and the designed clock cells stand where their stages put
    # them: a pin buffer claimed by the fence it served was pulled up to 1.9 mm from its pin. A claim spreads
    # along a clock path one cell a call: the branch to the other registers' tap was pulled into the south
    # snapshot station's fence buffer by buffer, and its last buffers drove 0.5 pF each (run R07, third build).
    if {[regexp $::placed_by_stage [$inst getName]]} continue
    # Synthesis leaves no buffers, so a buffer under a module's name was added by repair, which names a repeater
    # after its load's module. It is judged by the groups that it serves: claimed by name, the snapshot bus's
    # repeaters were all pulled into the north station's fence and left 1.9 mm of unbuffered wire (run R06).
    set tool_buffer [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
    if {!$tool_buffer && [regexp {^(\w+)/} [$inst getName] -> module]} {
      if {[dict exists $::fence_of_module $module]} { set module [dict get $::fence_of_module $module] }
      if {[$block findGroup $module] ne "NULL"} {
        lappend claims $inst [$block findGroup $module]
        continue
      }
    }
    if {![regexp {^sg13g2_(buf|inv|tiehi|tielo|dlygate)} [[$inst getMaster] getName]]} continue
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set peers [$net getITerms]
      if {[llength $peers] > 64} continue
      foreach peer_term $peers {
        set peer [$peer_term getInst]
        if {$peer eq $inst} continue
        set group [$peer getGroup]
        if {$group eq "NULL" && [[$peer getMaster] isBlock] && [regexp {^(u_bank[0-7])\W} [$peer getName] -> module]} {
          set group [$block findGroup $module]
        }
        if {$group ne "NULL"} { dict set groups [$group getName] $group }
      }
    }
    if {[dict size $groups] == 1} {
      lappend claims $inst [lindex [dict values $groups] 0]
    } elseif {[dict size $groups] > 1} {
      # A cell that serves several fences stays in the one it stands in, if it serves that one.
      lassign [$inst getLocation] x y
      set here [group_at $x $y]
      if {$here ne "NULL" && [dict exists $groups [$here getName]]} { lappend claims $inst $here }
    }
  }
  foreach {inst group} $claims { $group addInst $inst }
  puts "claim_fence_cells: [expr {[llength $claims] / 2}] cells joined a fence"
}

# Rows are cut back to the edges of a box, given in microns. The removed pieces are returned as row records for
# restore_rows.
proc remove_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set x1 [ord::microns_to_dbu $x1]
  set y1 [ord::microns_to_dbu $y1]
  set x2 [ord::microns_to_dbu $x2]
  set y2 [ord::microns_to_dbu $y2]
  set removed {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_y [$box yMin]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {max(0, ($x1 - $row_x1) / $width)}]
    set east_start [expr {$row_x1 + int(ceil(double(max(0, $x2 - $row_x1)) / $width)) * $width}]
    set east_sites [expr {max(0, ($row_x2 - $east_start) / $width)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orientation HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orientation HORIZONTAL $east_sites $width
    }
    set middle_start [expr {$row_x1 + $west_sites * $width}]
    set middle_sites [expr {(min($east_start, $row_x2) - $middle_start) / $width}]
    if {$middle_sites > 0} {
      lappend removed [list ${name}_middle $site $middle_start $row_y $orientation $middle_sites $width]
    }
  }
  return $removed
}

proc restore_rows {rows} {
  foreach row $rows {
    lassign $row name site x y orientation sites width
    odb::dbRow_create [ord::get_db_block] $name $site $x $y $orientation HORIZONTAL $sites $width
  }
}

# A fenced cell that repair left outside its fence is moved to the nearest point a row inside it, so that
# legalization starts close to a legal site. Legalization in this release failed on cells left exactly on a
# fence's corner.
proc pull_into_fences {} {
  set moved 0
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set inset [$master getHeight]
        set inside_x [expr {min(max($x, [$box xMin] + $inset), [$box xMax] - [$master getWidth] - $inset)}]
        set inside_y [expr {min(max($y, [$box yMin] + $inset), [$box yMax] - 2 * $inset)}]
        if {$inside_x != $x || $inside_y != $y} {
          $inst setLocation $inside_x $inside_y
          incr moved
        }
      }
    }
  }
  puts "pull_into_fences: $moved cells moved into their fences"
}

proc report_timing_summary {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# The group of the fence that holds a point in database units, or NULL. A cell placed there by hand must join
# it, or legalization moves it out of the fence.
proc group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# ROUTING RESOURCES
# Top signals use Metal2 to Metal5, with Metal1 for pin access. Metal2 carries most pin access and Metal3 the
# channel buses, so both are loaded lightly at global route. Metal2 keeps more of its tracks than the stock
# margin gives, because it is one of only two upright layers, and every bus that turns between the cluster, the
# north ground and the pin channels runs upright in the corridor or the spine. With a margin of 0.65 the
# corridor overflowed by one track in most of its routing cells level with the north row (run R05). A margin
# set for the corridor and spine alone wrapped the capacity of routing cells at the macro edges (GRT-0114).
proc routing_resources {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Repair strings chains of buffers on some side paths and then fails on them. Every rebuffer cell that drives
# exactly one other is taken out again. remove_buffers strips every buffer when it is given no name, so it runs
# only on a list that is not empty.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {rebuffer\d+$} [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [regexp {rebuffer\d+$} [[lindex $loads 0] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  puts "remove_rebuffer_chains: [dict size $chained] chained rebuffer cells"
  if {[dict size $chained]} { remove_buffers {*}[dict keys $chained] }
}

# SRAM STRIPS ON METAL4
# The SRAM's abstract obstructs Metal4 in upright stripes between its supply pins, and leaves narrow gaps
# between them. Global routing took those gaps for capacity and ran write-bus nets straight across strips, from
# one pin channel to the next, and detailed routing then left 277 shorts against the supply stripes on Metal4
# and Metal5 (run R05). Each gap that runs the strip's full height is closed by an obstruction of its own, which
# touches no supply shape.
proc close_sram_metal4 {} {
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set closed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set box [$inst getBBox]
    set full [expr {[$box getDY] - [ord::microns_to_dbu 1.0]}]
    set spans {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] ne $metal4 || [$shape getDY] < $full} continue
      if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
      lappend spans [list [$shape xMin] [$shape xMax]]
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $metal4 || [$shape getDY] < $full} continue
          lappend spans [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
        }
      }
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        odb::dbObstruction_create $block $metal4 $x [$box yMin] $x1 [$box yMax]
        incr closed
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$box xMax]} {
      odb::dbObstruction_create $block $metal4 $x [$box yMin] [$box xMax] [$box yMax]
      incr closed
    }
  }
  puts "close_sram_metal4: $closed gaps closed over the SRAM strips"
}
