source [file join [file dirname [info script]] common.tcl]

read_db $build/3_3_place_gp.odb
read_constraints 1

# SCAN FLOPS BY LOCATION
# Chain 0 takes the western half of the flops and chain 1 the eastern half. Each chain runs down and up
# strips about 40 um wide, an even number of them, so it starts and ends at the north edge beside the
# scan pins. The partition has one clock and no synchronizer, so no lockup latch is needed.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
puts "scan: [llength $flops] flops in two chains of [llength [lindex $chains 0]] and [llength [lindex $chains 1]]"

set scan_enable [$block findNet scan_en]
foreach chain $chains index {0 1} {
  set west [lindex $chain 0 0]
  set east [lindex $chain end 0]
  set strips [expr {max(2, 2 * round(($east - $west) / (80.0 * $units)))}]
  set strip_width [expr {($east - $west + 1) / double($strips)}]
  set ordered {}
  foreach flop $chain {
    lassign $flop x y inst
    set strip [expr {min($strips - 1, int(($x - $west) / $strip_width))}]
    set key [expr {$strip % 2 ? $y : -$y}]
    lappend ordered [list $strip $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  # STITCH
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      $output connect $previous
    }
  }

  # SCAN OUTPUT
  # The scan output is tied low in the RTL; its tie cell goes and the port joins the last flop's output.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
      error "scan: scan_out\[$index\] is driven by [[$iterm getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  $port connect $previous
  odb::dbNet_destroy $tied
  puts "scan: chain $index of [llength $ordered] flops in $strips strips"
}

check_constraints 0

write_db $build/3_4_scan_stitch.odb
