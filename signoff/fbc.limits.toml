kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "alarm*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_output"
max = 16.0

[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_refresh_cycles"
max = 8000

# Outline at RTL freeze: 53% starting utilization, near 1.5:1
[[goal]]
figure = "die_area_um2"
max = 2849000
