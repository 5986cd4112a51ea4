set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL input: no database, give one with openroad -db"
  exit 1
}
set units [expr {double([$block getDbUnitsPerMicron])}]

# KINDS
# A cell is known by its LEF class, master and instance name, written as one line such as
# "CORE sg13g2_buf_8 u_bank3/fanout120", and must match exactly one pattern. The names are those that the
# resizer (wire, fanout, load_slew, max_cap, rebuffer, hold, input, output), clock tree synthesis (clkbuf,
# clkload) and the router's antenna repair (ANTENNA) gave in this flow, and those of the top's own stages.
set logic_masters {sg13g2_(a\d|o\d|and\d|or\d|nand\d|nor\d|xor\d|xnor\d|mux\d|inv_)\S*}
set kinds [list \
  logic                              "^CORE $logic_masters (\\S+/)?_\\d+_$" \
  "buffers from synthesis"           {^CORE sg13g2_buf_\d+ (\S+/)?_\d+_$} \
  "flops, scan"                      {^CORE sg13g2_sdf\S* } \
  "flops, plain"                     {^CORE sg13g2_df\S* } \
  "clock gates"                      {^CORE sg13g2_s?lgcp\S* } \
  "port buffers"                     {^CORE sg13g2_buf_\d+ ((input|output)\d+|\w+_port_buffer\d*)$} \
  "repair, long wires"               {^CORE sg13g2_buf_\d+ (\S+/)?wire\d+$} \
  "repair, fanout"                   {^CORE sg13g2_buf_\d+ (\S+/)?fanout\d+$} \
  "repair, load slew"                {^CORE sg13g2_buf_\d+ (\S+/)?load_slew\d+$} \
  "repair, capacitance"              {^CORE sg13g2_buf_\d+ (\S+/)?max_cap\d+$} \
  "repair, setup timing"             {^CORE sg13g2_(buf|inv)_\d+ (\S+/)?rebuffer\d+$} \
  "reset trees"                      {^CORE sg13g2_buf_\d+ reset_tree\d+$} \
  "field bus trees"                  {^CORE sg13g2_buf_\d+ field_tree\d+$} \
  "partition pin buffers"            {^CORE sg13g2_buf_\d+ partition_pin\d+$} \
  "repair after routing"             {^CORE sg13g2_(buf|inv)_\d+ (\S+/)?(eco\S*|split|clone)\d+$} \
  "repair after routing, slow edges" {^CORE sg13g2_buf_\d+ (\S+/)?slow_edge_buffer\d+$} \
  "repair after routing, fanout"     {^CORE sg13g2_buf_\d+ (\S+/)?fanout_split_buffer\d+$} \
  "repair after routing, antennas"   {^CORE sg13g2_buf_\d+ (\S+/)?antenna_cut_buffer\d+$} \
  "repair after routing, clock pins" {^CORE sg13g2_buf_\d+ (\S+/)?slow_clock_buffer\d+$} \
  "clock tree, designed"             {^CORE sg13g2_buf_\d+ (clock_branch|clock_delay|cfg_clock_delay|partition_delay|tap_delay|sram_delay)\d+$} \
  "clock tree, synthesized"          {^CORE sg13g2_buf_\d+ clkbuf_\S+$} \
  "clock tree, dummy loads"          {^CORE sg13g2_(buf|inv)_\d+ clkload\d+$} \
  "hold buffers"                     {^CORE sg13g2_(dlygate\S+|buf_\d+) (\S+/)?hold\d+$} \
  "antenna diodes, partition outputs" {^CORE_ANTENNACELL sg13g2_antennanp edge_diode\d+$} \
  "antenna diodes, router repair"    {^CORE_ANTENNACELL sg13g2_antennanp ANTENNA_\d+$} \
  "tie cells"                        {^CORE sg13g2_tie(hi|lo) } \
  partitions                         {^BLOCK rpk_channel } \
  SRAMs                              {^BLOCK RM_IHPSG13_1P_256x64_c2_bm_bist } \
  fill                               {^CORE_SPACER sg13g2_fill_\d+ } \
]

# Fill is counted apart from the cells, and partitions and SRAMs apart from the standard cells. The kit has no
# well-tap cell.
set apart {fill}
set macros {partitions SRAMs}

# CLASSIFY
set count {}
set area {}
foreach {kind pattern} $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
set unclassified {}
set ambiguous {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set key "[$master getType] [$master getName] [$inst getName]"
  set matches {}
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $key]} { lappend matches $kind }
  }
  if {[llength $matches] == 0} {
    lappend unclassified $key
    continue
  }
  if {[llength $matches] > 1} {
    lappend ambiguous "$key ([join $matches {, }])"
    continue
  }
  set kind [lindex $matches 0]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] / $units * [$master getHeight] / $units}]
}

# TABLE
proc row {kind count area} {
  puts [format "%-34s %8d %14.1f" $kind $count $area]
}

puts "cell_kinds: [$block getName], [llength [$block getInsts]] instances"
puts [format "%-34s %8s %14s" kind count "area um2"]
set cells 0
set cell_area 0.0
foreach {kind pattern} $kinds {
  if {$kind in $macros || $kind in $apart} continue
  row $kind [dict get $count $kind] [dict get $area $kind]
  incr cells [dict get $count $kind]
  set cell_area [expr {$cell_area + [dict get $area $kind]}]
}
row "standard cells" $cells $cell_area
foreach kind [concat $macros $apart] {
  row $kind [dict get $count $kind] [dict get $area $kind]
}

# VERDICT
foreach {name list} [list unclassified $unclassified ambiguous $ambiguous] {
  if {[llength $list]} {
    puts "FAIL $name: [llength $list] instances, first [join [lrange $list 0 4] {; }]"
  }
}
if {[llength $unclassified] || [llength $ambiguous]} { exit 1 }
puts "PASS cell_kinds: every instance falls in exactly one kind"
