kind = "block"
kit = "asap7"
cells = 80000                   # twice the planned 40,000 synthesized cells

[limits]
ir_drop_pct = 1.0               # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 5.0  # estimate per SRAM

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833               # 1.2 GHz
uncertainty_ns = [0.008, 0.025] # hold 8 ps, setup 3%

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "bench_throughput_pct" # FIGURE throughput_pct of the sustained workload
min = 100

[[goal]]
figure = "die_area_um2"         # outline at 54% starting utilization (188.8 x 230.0 um at RTL freeze)
max = 43650
