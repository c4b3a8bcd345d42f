kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 1.6
macro_mw.fakeregfile_64x64 = 0.9

# clocks
[[timing.clock]]
name = ["xbar_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# l2 ports
[[timing.port]]
name = ["port_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.430]

# channel links
[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.320]

# ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

# scan ports, and functional ports during shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_reads_per_cycle"
min = 2.4
