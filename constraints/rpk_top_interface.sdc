# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK REFERENCES
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival cfg_clk]

# ADC
set adc_inputs [get_ports {adc0_data[*] adc1_data[*] adc2_data[*] adc3_data[*]}]
set_input_delay {*}$core_outside -max 3.6 $adc_inputs
set_input_delay {*}$core_outside -min 0.0 $adc_inputs

# RECORD PORT
set_input_delay {*}$core_outside -max 2.9 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set record_outputs [get_ports {rec_data[*] rec_valid rec_last}]
set_output_delay {*}$core_outside -max 2.9 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# SNAPSHOT BUS
set_input_delay {*}$core_outside -max 3.9 [get_ports {snap_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {snap_in[*]}]
set_output_delay {*}$core_outside -max 3.9 [get_ports {snap_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {snap_out[*]}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$register_outside -max 5.7 $axi_inputs
set_input_delay {*}$register_outside -min 0.0 $axi_inputs
set_output_delay {*}$register_outside -max 5.7 $axi_outputs
set_output_delay {*}$register_outside -min 0.0 $axi_outputs

# TEST PORTS
# Chain 11 holds the cfg_clk registers. Chains 0 to 7 come from the partitions and 8 to 10 hold the top clk
# registers. The tester gives each end of a chain a quarter of the 40 ns shift period.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 10.0 $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max 10.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$register_outside -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$register_outside -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[11]}]

# RESETS
# Both resets are asynchronous, and each reaches only the reset synchronizer of its own clock. The bound keeps
# their wires short.
set_max_delay -ignore_clock_latency 2.0 -from [get_ports {rst_n cfg_rst_n}]
# The synchronizers, not a hold check, protect the release.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
