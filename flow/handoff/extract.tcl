set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)

# EXTRACTION
# The kit has one nominal model. The RC corners scale its capacitance by 1.12 (max) and 0.88 (min), as the
# partition's timing views and sign-off do.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $out
set work $::env(HANDOFF_WORK)
file mkdir $work
set raw_file $work/${level}_raw.spef
write_spef $raw_file
set raw [open $raw_file]
set text [read $raw]
close $raw
file delete $raw_file

# write_spef dates the file. The date gives way to the database's digest, so that the SPEF of an unchanged
# database is the same file in every run.
set digest [string range [lindex [exec sha256sum $::env(HANDOFF_DB)] 0] 0 15]
if {[regsub -line {^\*DATE ".*"$} $text "*DATE \"from [file tail $::env(HANDOFF_DB)], sha256 $digest\"" text] != 1} {
  error "extract: no DATE line in the SPEF"
}

# RC CORNERS
# Names in the flat netlist hold slashes. The hand-off SPEF has | as its divider and those slashes unescaped,
# so that a reader of the netlist takes every name whole. Sessions on the database read the SPEF as
# write_spef gives it, with its own divider, from the work folder.
set dividers [regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} netlist_text]
set netlist_text [string map {\\/ /} $netlist_text]
foreach {rc_corner unit} {max 1.12 nominal 1 min 0.88} {
  foreach {folder source} [list $out $netlist_text $work $text] {
    set units [regsub -line {^\*C_UNIT 1 PF$} $source "*C_UNIT $unit PF" scaled]
    if {$units != 1 || $dividers != 1} {
      error "extract: the SPEF has $units capacitance unit lines of 1 PF and $dividers divider lines of /"
    }
    set spef [open $folder/${level}_$rc_corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
  }
}
puts "extract: $level written at max, nominal and min"
