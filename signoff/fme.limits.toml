kind = "block"
kit = "ihp-sg13g2"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.04, 0.21]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.14

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cmd_*", "mb_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_cycles_per_mb"
max = 324

[[goal]]
figure = "bench_latency_cycles"
max = 336

[[goal]]
figure = "die_area_um2"
max = 4810000

[[goal]]
figure = "power_mw"
max = 160
