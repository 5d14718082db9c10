# CLOCKS
# The period is the grade's.
create_clock -name clk -period $grade_clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
