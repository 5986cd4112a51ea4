set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)

# FILL CELLS
# Fill cells hold no devices, and the flow's own netlists leave them out too.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend fill_cells [$master getName] }
  }
}

# NETLISTS
file mkdir $out
write_verilog -remove_cells $fill_cells $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/$level.pg.v
puts "netlist: $level written without [llength $fill_cells] fill cell masters"
