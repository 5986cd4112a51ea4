# VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set channel_views $::env(CHANNEL_VIEWS)
set build $::env(TOP_BUILD)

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
# inverters and ties outside any module join the fence of the one group that they serve, or else they would be
# pushed out of it. A bank pair's SRAMs stand for its fence. Membership is decided on the groups as they stood
# before the call, so that no claim spreads along a chain.
proc claim_fence_cells {} {
  set block [ord::get_db_block]
  set claims {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(\w+)/} [$inst getName] -> module] && [$block findGroup $module] ne "NULL"} {
      lappend claims $inst [$block findGroup $module]
      continue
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
    if {[dict size $groups] == 1} { lappend claims $inst [lindex [dict values $groups] 0] }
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
