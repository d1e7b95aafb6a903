# Rottnest-MSHR 1250 MHz grade, flat block: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 80,000 cells; this is the ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is judged at the slow corner, as the targets are
[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 1.2

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = ["slc_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan ports in every mode, as a share of the clock that times them
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# port budgets, scan shift (tester side at 100 MHz)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained rate, measured by the workload run
[[goal]]
figure = "bench_fill_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_writeback_interval_cycles"
max = 2.0

# fill latency and level-0 blocking, worst over every run
[[goal]]
figure = "bench_max_fill_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_level0_lost_cycles"
max = 4

# the outline of release 1.0, fixed at its RTL freeze from 62% starting utilization;
# the grade replaces release 1.0 in the same strip
# gives a die of 376.92 x 65.07 um
[[goal]]
figure = "die_area_um2"
max = 24527
