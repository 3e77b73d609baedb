include = ["signoff/fcc.limits.toml", "signoff/fcc_supply.toml"]
design = "design_eco.json"
related_clocks = [["core_clk", "ctrl_clk"]]
patience = 4

# The ECO is made on the base revision's routed database. Its logic and netlist
# change by design, and are proved by equiv against the patched RTL's netlist.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1"]
except = ["u_column_accumulator/bank*overflow_register*", "u_column_accumulator/bank*read_mark*", "u_column_accumulator/bank*coarse_mark*", "u_column_accumulator/emitted*", "u_register_file/command_clear[3]*", "u_register_file._4928_", "u_register_file._4929_"]
reason = "in each of the four accumulator loops the overflow flag flop, the read register's limit mark and the coarse sum's limit mark, the accumulator's emit delayed by a cycle, and the clear bit of the command word, are the ECO's fourteen new flops, and each joins an existing leaf of the frozen clock tree; u_register_file._4928_ (xnor2) and ._4929_ (nor2) are the base's next-state gates of command_toggle, which the ECO rebuilds because a write of STATUS bit 11 now issues a command too, and which are left without loads and removed"

[vars]
base = "build/fcc"
layout = "build/eco/fcc"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/fcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fcc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; functional mode holds scan_en and test_mode low"

[power]
workload = "test=workload"

# ECO size
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# shots of the overflow run whose correction shows a partial sum held at 2^24 - 1
[[goal]]
figure = "bench_saturated_shots"
min = 1

# budgets for ports that the locked limits leave open in func
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ctrl_rst_n"
modes = ["func"]
input_ns = [0.0, 8.70]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.175]
output_ns = [0.0, 2.175]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always zero"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "byte strobes are ignored and every write writes the whole register, as the interface specification states"
