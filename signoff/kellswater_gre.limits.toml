kind = "block"
kit = "asap7"

# about 48,000 placed cells were planned; trial synthesis at four lanes gave 124,800, and the
# plan's size is corrected to that; synthesis is held to 1.5 times this setting (144,000 cells)
cells = 96000

[limits]
ir_drop_pct = 2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift runs both clocks at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# channel stream from the estimator in the notch
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# request and result, scheduler across the die
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 1.5

# one group per 800/lanes cycles, from FIGURE group_cycles and FIGURE lanes
[[goal]]
figure = "group_lane_cycles"
value = "bench_group_cycles * bench_lanes"
max = 800

# an uncontended request's result within 300 cycles, from FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
max = 300

# the L outline of the specification at its 54% starting utilization, fixed at RTL freeze:
# 281.88 x 187.92 um less the 140.94 x 93.96 um northeast quarter
[[goal]]
figure = "die_area_um2"
max = 52971
