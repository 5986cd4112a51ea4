# CLOCKS
# Both clock ports are driven in phase by the tester at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
# cfg_clk comes straight from the tester as well, not from the divider.
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CASE ANALYSIS
# Shift mode holds scan_en and the reset bypass on.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# Both resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# INTERFACES
source [file join [file dirname [info script]] rpk_top_interface.sdc]
