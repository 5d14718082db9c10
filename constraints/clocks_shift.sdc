# CLOCKS
# Both clocks come from the tester at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds every scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from their ports.
set_case_analysis 1 [get_ports test_mode]
