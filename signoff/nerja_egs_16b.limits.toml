kind = "block"
kit = "asap7"
cells = 160000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.8
fakeram7_256x32 = 1.0
fakeregfile_128x64 = 1.2

[[goal]]
figure = "bench_cycles_per_kplacement"
max = 2000

[[goal]]
figure = "bench_request_grant_cycles"
max = 13

[[goal]]
figure = "bench_bank_round_trip_cycles"
max = 9
