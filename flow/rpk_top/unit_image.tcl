source [file join [file dirname [info script]] load.tcl]
read_design $::env(UNIT_DB)
set block [ord::get_db_block]

# UNITS BY MODULE INSTANCE
# Every module instance under the top belongs to exactly one unit. An instance missing here stops the script
# rather than falling into the neutral colour.
set unit_of {
  u_packer packer
  u_band_align band_align
  u_record_buffer record_buffer
  u_bank_xbar bank_xbar
  u_bank0 bank
  u_bank1 bank
  u_bank2 bank
  u_bank3 bank
  u_bank4 bank
  u_bank5 bank
  u_bank6 bank
  u_bank7 bank
  u_read_engine read_engine
  u_axil_regs registers
  u_reg_bridge registers
  u_snapshot_south snapshot
  u_snapshot_north snapshot
  u_clk_reset_sync reset_sync
  u_cfg_reset_sync reset_sync
}

proc module_insts {module} {
  set insts [$module getInsts]
  foreach child [$module getChildren] {
    lappend insts {*}[module_insts [$child getMaster]]
  }
  return $insts
}

set unit_of_inst {}
foreach child [[$block getTopModule] getChildren] {
  set name [$child getName]
  if {![dict exists $unit_of $name]} { error "unit_image: module instance $name has no unit" }
  foreach inst [module_insts [$child getMaster]] {
    dict set unit_of_inst [$inst getName] [dict get $unit_of $name]
  }
}

# CLOCK CELLS
# A cell whose output lies on a clock network is a clock cell, whichever module holds it. This takes in clock
# gates, the tree's buffers and the designed branch and delay cells once the tree is built.
set clock_cells {}
foreach pin [get_pins -hierarchical -filter "direction==output" *] {
  if {[sta::is_clock $pin]} { dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}

# CELLS OUTSIDE THE UNITS
# The buffers of the designed reset, field-bus and partition-pin trees are told apart from the other top cells
# (ties, port buffers and repair buffers).
set tree_cell {^(reset_tree|field_tree|partition_pin)\d+$}

# LISTING
file mkdir $build/reports
set listing_file $build/reports/unit_cells.txt
set listing [open $listing_file w]
set die [$block getDieArea]
puts $listing [format "die %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "rpk_channel" ? "partition" : "sram"}]
  } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts skipped
    continue
  } elseif {[dict exists $clock_cells $name] || [regexp {^sg13g2_s?lgcp} [$master getName]]} {
    set kind "cell clock"
  } elseif {[dict exists $unit_of_inst $name]} {
    set kind "cell [dict get $unit_of_inst $name]"
  } elseif {[regexp $tree_cell $name]} {
    set kind "cell tree"
  } else {
    set kind "cell other"
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $listing [format "%s %.3f %.3f %.3f %.3f %s" $kind [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $name]
}
close $listing
dict for {kind count} $counts { puts "unit_image: $count $kind" }

# PICTURE
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/rpk_top/unit_image.py $listing_file $::env(UNIT_IMAGE) [file tail $::env(UNIT_DB)] \
  >@ stdout 2>@ stderr
