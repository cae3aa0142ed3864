# lsd_stripe: the stripe partition, hardened once and placed six times
kind = "block"
kit = "asap7"

# twice the partition's estimate of 48,000 cells
cells = 96000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# 1.0% of the 2.5% per rail; the top has the other 1.5%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.6
fakeram7_64x256 = 3.0

# outline at the freeze: 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 46200
