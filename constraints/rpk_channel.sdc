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

# ADC INPUTS
set_input_delay {*}$outside -max 4.60 [get_ports {adc_data[*]}]
set_input_delay {*}$outside -min 0.05 [get_ports {adc_data[*]}]

# BAND OUTPUTS
set band_outputs [get_ports {band_i4[*] band_q4[*] band_i2[*] band_q2[*] band_valid}]
set_output_delay {*}$outside -max 1.30 $band_outputs
set_output_delay {*}$outside -min -0.15 $band_outputs

# BAND ENABLE AND RESET
set_input_delay {*}$outside -max 2.50 [get_ports band_enable]
set_input_delay {*}$outside -min 0.20 [get_ports band_enable]
set_input_delay {*}$outside -max 3.50 [get_ports rst_n]
set_input_delay {*}$outside -min 0.20 [get_ports rst_n]

# REGISTER PORT
set register_inputs [get_ports {reg_addr[*] reg_wdata[*] reg_write reg_read}]
set_input_delay {*}$outside -max 2.50 $register_inputs
set_input_delay {*}$outside -min 0.25 $register_inputs
set_output_delay {*}$outside -max 2.20 [get_ports {reg_rdata[*]}]
set_output_delay {*}$outside -min 0.10 [get_ports {reg_rdata[*]}]

# TEST PORTS
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.50 $test_inputs
set_input_delay {*}$outside -min 0.20 $test_inputs
set_output_delay {*}$outside -max 3.50 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]
