# The mode is func unless the session names another in SIGNOFF_MODE.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rpk_top.sdc: unknown mode $mode"
}
source [file join [file dirname [info script]] rpk_top_$mode.sdc]
