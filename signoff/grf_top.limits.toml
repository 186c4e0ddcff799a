kind = "block"
kit = "asap7"
cells = 35000                   # twice the planned 17,500 synthesized cells

[limits]
ir_drop_pct = 2.0               # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833               # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["eu*_opnd_*", "eu*_res_*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["ret_*", "snd_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["eu*_disp_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["fab_in*", "fab_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_throughput_pct" # FIGURE throughput_pct of the sustained workload
min = 100

[[goal]]
figure = "die_area_um2"         # six partitions in one row, spine to the south (1169 x 332.6 um at RTL freeze)
max = 390800
