# lsd_top: stripe distribution, fragment merge, output ordering, NoC crossing
kind = "block"
kit = "asap7"

# twice the top's own estimate of 30,000 cells
cells = 60000

[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_noc"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west: pixels from the frame fetcher
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east: segment records to the NoC router
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# north: vision controller
[[timing.port]]
name = "vc_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port in func, and every port in shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# 1.5% of the 2.5% per rail; each partition has the other 1.0%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput on the sustained workload at 2 pixels a clock per stripe
[[goal]]
figure = "bench_px_per_clock"
min = 11.64

[[goal]]
figure = "bench_stall_pct"
max = 3.0

# outline at the freeze: six partitions at 62% starting utilization, 10 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 352600
