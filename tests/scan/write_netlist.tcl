read_db $::env(SCAN_DB)

# NAME CLASHES
# Tie cells added by the flow can carry the name of the net that they drive, which Verilog does not allow in
# one scope. Such cells are renamed in this session only.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet "${name}_cell$suffix"] ne "NULL" || [$block findInst "${name}_cell$suffix"] ne "NULL"} {
    incr suffix
  }
  $inst rename "${name}_cell$suffix"
  incr renamed
}
puts "netlist: $renamed cells renamed"

write_verilog $::env(SCAN_NETLIST)
