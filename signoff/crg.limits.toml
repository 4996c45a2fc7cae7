kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.225, 0.225]

[[timing.clock]]
name = "clk_ctl"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [1.2, 1.2]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.225, 0.225]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [1.2, 1.2]

[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_line_cycles"
max = 672

[[goal]]
figure = "macro_area_um2"
min = 1444000

[[goal]]
figure = "die_area_um2"
max = 5370200
