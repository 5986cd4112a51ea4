kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 14.2857
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_sample_gbps"
min = 4.48

[[goal]]
figure = "bench_max_read_latency"
max = 7

[[goal]]
figure = "bench_max_band_latency_spread"
max = 0

[[goal]]
figure = "bench_min_snapshot_latency"
min = 2

[[goal]]
figure = "bench_max_snapshot_latency"
max = 2

[[goal]]
figure = "bench_max_fetch_latency"
max = 7

[[goal]]
figure = "die_area_um2"
min = 6858600
max = 7282800
