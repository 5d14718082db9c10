# CLOCK DOMAIN CROSSINGS
# One clk period bounds every crossing, so that held bits settle well inside the
# two clk edges of the request synchronizer and arrive together.
set crossing_bound [get_property [get_clocks clk] period]

# The APB request and its held address and write data cross from pclk into clk
# through a four-phase handshake with two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the two asynchronous clocks is left to the synchronizers.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge and the held read data cross back from clk into pclk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the two asynchronous clocks is left to the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# rst_n and presetn are asynchronous to both clocks and enter two-flop reset
# synchronizers, so they are bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold from an asynchronous input is left to the reset synchronizers.
set_false_path -hold -from [get_ports {rst_n presetn}]
