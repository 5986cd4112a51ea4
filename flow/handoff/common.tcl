set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# CORNER LIBRARIES
# The top reads the partition's hand-off views. The SRAM has no view at -40 C, so its -55 C view stands in at
# the fast corner, as in the flow.
proc read_corner_libraries {level corner} {
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$corner.lib
  if {$level eq "rpk_top"} {
    set sram_corner [string map {m40C m55C} $corner]
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${::sram_master}_$sram_corner.lib
    read_liberty $::env(HANDOFF_CHANNEL_LIBS)/rpk_channel_$corner.lib
  }
}

# PARASITICS
# A driver without loads (an unread input, a clock tree's dummy load) has nothing to annotate, and any other
# unannotated driver stops the session.
proc read_parasitics {spef_file} {
  read_spef $spef_file
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unloaded 0
  set missing {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend missing "$name (partly)"
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [sta::get_port_pin [get_ports $name]] }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          $edges next
          incr loads
        }
        $edges finish
      }
      if {$loads} { lappend missing $name } else { incr unloaded }
    }
  }
  if {$section ne "partial"} { error "parasitics: no annotation report for $spef_file" }
  if {[llength $missing]} {
    error "parasitics: [llength $missing] drivers with loads not annotated by $spef_file, first [lrange $missing 0 9]"
  }
  puts "parasitics: $spef_file annotates every driver with a load, $unloaded drivers without loads"
}

# CONSTRAINTS
# The flow's constraints take the mode from SIGNOFF_MODE and time the propagated tree.
proc read_flow_constraints {sdc_file mode} {
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
