kind = "block"
kit = "ihp-sg13g2"
cells = 200000                 # twice the planned 100,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.259           # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.259              # 108 MHz
uncertainty_ns = [0.05, 0.278]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 26.042             # 38.4 MHz
uncertainty_ns = [0.05, 0.781]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "gram_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "mf_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 4
max = 12

[[goal]]
figure = "timeslot_cycles_at_8_lanes"
value = "bench_timeslot_cycles - bench_factor_cycles * (1 - bench_lanes / 8)"
max = 36000

# Outline fixed at RTL freeze: 2,673.12 x 2,324.70 um, 1.150:1, from the
# measured cells at 62% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 6214000
max = 6214400

[[goal]]
figure = "die_width_um"
min = 2673.0
max = 2673.2

[[goal]]
figure = "die_height_um"
min = 2324.6
max = 2324.8
