# The mode is func unless the session names another in SIGNOFF_MODE.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "rpk_channel.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk -period 7.1428 [get_ports clk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
}
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "func"} {
  # Functional mode holds both test controls low, as the mode definition requires.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Shift mode holds both test controls high, as the mode definition requires.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # Both resets are held inactive during shift, so the channel reset is held high.
  set_case_analysis 1 [get_ports rst_n]
}

# DRIVERS AND LOADS
# Timing views are written without a driving cell, because write_timing_model would count it into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# The west copies' east pins face the plain channel inside the cluster, where no cell may stand, so their nets run
# up to the channel's end before the top can buffer them: up to 0.48 pF on u_channel0/reg_rdata[2], where the
# partition's driver gave 3.3 ns of slew against 2.5 (run R08). Every output is sized for that load.
set_load 0.500 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# Every pin that the top times takes the budget that the top gives it, from a file that the hand-off's budget
# script generates (make channel-budgets). The integration notes say how a change at the top derives it again.
# Synthesis reads a copy of this file from its results, so the generated file is looked for beside this one
# and then in the project's constraints.
set budget_file [file join [file dirname [info script]] rpk_channel_budgets.tcl]
if {![file exists $budget_file] && [info exists ::env(CHANNEL_ROOT)]} {
  set budget_file [file join $::env(CHANNEL_ROOT) constraints rpk_channel_budgets.tcl]
}
source $budget_file
foreach {name budget} $own_budgets($mode) {
  lassign $budget direction high low
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  if {$high ne "none"} {
    $command {*}$outside -max $high [get_ports $name]
  }
  if {$low ne "none"} {
    $command {*}$outside -min $low [get_ports $name]
  }
}

# UNTIMED AT THE TOP
# The test ports in func and the reset in shift are held by case analysis at the top, or reach no timed path
# there. They keep budgets as wire from the test pins in the south of the top.
foreach {pattern direction high low} {
  {scan_en test_mode scan_in[*] rst_n} input 3.50 0.20
  {scan_out[*]} output 3.50 0.00
} {
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  foreach port [get_ports $pattern] {
    if {[dict exists $own_budgets($mode) [get_full_name $port]]} continue
    $command {*}$outside -max $high $port
    $command {*}$outside -min $low $port
  }
}
