kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 17.40
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "dens_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "shot_in_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "shot_out_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "defl_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_shots_per_kcycle"
min = 937

[[goal]]
figure = "bench_shot_latency_cycles"
max = 10

[[goal]]
figure = "bench_density_cycles_per_node"
max = 8

[[goal]]
figure = "bench_deflection_latency_cycles"
min = 2
max = 2

# outline fixed at RTL freeze: 2:1, 52% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 2747000
