# CLOCKS
create_clock -name clk -period 7.1428 [get_ports clk]

# cfg_clk is divided by two outside the block, with a rising edge on every other clk rising edge. It is declared at
# exactly twice the clk period (within the 14.2857 ns limit) so that the two edge trains never drift apart in the timer.
create_clock -name cfg_clk -period 14.2856 -waveform {0.0 7.1428} [get_ports cfg_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CASE ANALYSIS
# Functional mode runs with scan shifting and the test bypasses off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# INTERFACES
source [file join [file dirname [info script]] rpk_top_interface.sdc]

# TEST PORTS
# With scan_en held at 0 no register takes scan_in. The shift budgets still stand on the test ports but cannot be
# met at the functional period.
set_false_path -from [get_ports {scan_in[*]}]
# Nothing outside the block reads scan_out in functional mode.
set_false_path -to [get_ports {scan_out[*]}]
