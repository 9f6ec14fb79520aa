kind = "block"
kit = "ihp-sg13g2"
cells = 140000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.51

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "sns_*"
modes = ["func"]
input_ns = [0.1, 3.83]

[[timing.port]]
name = "fus_*"
modes = ["func"]
output_ns = [0.0, 3.40]

[[timing.port]]
name = "act_in*"
modes = ["func"]
input_ns = [0.1, 4.26]

[[timing.port]]
name = "act_out*"
modes = ["func"]
output_ns = [0.0, 4.26]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_pct = [0.2, 50]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_pct = [0.0, 50]

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.1, 4.26]
output_ns = [0.0, 4.26]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.2, 50]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 50]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 4

[[goal]]
figure = "bench_latency_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
max = 7454200
