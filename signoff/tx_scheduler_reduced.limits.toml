kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.12

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
[[timing.port]]
name = ["doorbell_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["return_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["select_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# POWER
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_selection"
max = 3.0

[[goal]]
figure = "bench_cycles_per_doorbell"
max = 3.0

[[goal]]
figure = "bench_cycles_per_return"
max = 3.0

[[goal]]
figure = "bench_doorbell_to_select_cycles"
max = 10.0

# OUTLINE
# 204.12 x 48.87 um, frozen with the RTL
[[goal]]
figure = "die_area_um2"
min = 9975.0
max = 9975.7
