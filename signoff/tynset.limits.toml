kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# input stream, from the abutting matrix engine
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# output stream, to the abutting activation buffer
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# fault output, to the collector across the die
[[timing.port]]
name = ["fault_*"]
modes = ["func"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["fault_*"]
load_ff = 5.0

# register port
[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# steady-state row rate, 2048/lanes cycles a row
[[goal]]
figure = "row_interval_excess_cycles"
value = "bench_row_cycles - 2048 / bench_lanes"
max = 0

# fault verdict after the last output beat
[[goal]]
figure = "bench_max_verdict_cycles"
max = 7

# outline at 52% starting utilization, sized from the synthesized area; the area
# of the RTL freeze's die (95.094 x 380.430 um) bounds it after later RTL repairs
[[goal]]
figure = "die_area_um2"
max = 36200
