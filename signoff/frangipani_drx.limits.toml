kind = "block"
kit = "ihp-sg13g2"
cells = 230000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.8

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "soft_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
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
name = "irq_o"
modes = ["func"]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_max_turnaround_cycles"
max = 60000

# outline, fixed from RTL freeze on: 2:1 at 62% starting utilization of the
# 124,348-cell netlist (core 3,184.32 x 1,595.16 um, die 3,204.48 x 1,617.84 um)
[[goal]]
figure = "die_area_um2"
min = 5184000
max = 5184700
