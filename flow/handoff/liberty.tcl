source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)/liberty_$corner

# VIEW CONSTRAINTS
# The view is timed from a copy of the flow's constraints without set_driving_cell, since
# write_timing_model would count the driver into every input arc.
file delete -force $work
file mkdir $work
set dropped 0
foreach sdc_file [glob constraints/rpk_top*.sdc] {
  set source [open $sdc_file]
  set lines {}
  foreach line [split [read -nonewline $source] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  close $source
  set copy [open $work/[file tail $sdc_file] w]
  puts $copy [join $lines \n]
  close $copy
}
if {$dropped != 1} { error "liberty: expected one set_driving_cell in constraints/rpk_top*.sdc, found $dropped" }

# DESIGN
read_corner_libraries rpk_top $corner
read_db $::env(HANDOFF_DB)
read_parasitics $::env(HANDOFF_SPEF)
read_flow_constraints $work/rpk_top.sdc func

# TEST CONTROLS
# The view serves both modes of the parent, so the test controls are left free and the scan ports keep the
# arcs that func mode declares false.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

# VIEW
# The clock latency of the tree stays in every arc, as in the partition's views.
file mkdir [file dirname $out]
write_timing_model -library_name rpk_top_$corner -cell_name rpk_top $out
report_clock_latency -clock {clk cfg_clk} > [file rootname $out].latency.rpt
