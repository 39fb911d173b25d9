# dfdiv: decimal floating-point divide and square-root macro, ASAP7
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x21 = 1.5

# Clocks: scan shift binds every clock to 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Issue port; issue_ready is registered and held to the result budget
[[timing.port]]
name = "issue_ready"
modes = ["func"]
output_ns = [0.0, 0.426]

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.383]

[[timing.port]]
name = "kill"
modes = ["func"]
input_ns = [0.0, 0.468]

# Result port
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.426]

# Register port, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput: decimal128 divide latency at the planned array width
[[goal]]
figure = "bench_max_div128_cycles"
max = 90

# Outline at RTL freeze: 63% starting utilization, height 1.5 times width
# (102.06 um x 153.09 um)
[[goal]]
figure = "die_area_um2"
max = 15625
