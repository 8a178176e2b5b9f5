kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.2]

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

[[goal]]
figure = "bench_sustained_rate_pct"
min = 99.0

[[goal]]
figure = "bench_stalled_rate_pct"
min = 99.0
max = 101.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline fixed at RTL freeze: die 211.194 x 133.920 um
[[goal]]
figure = "die_area_um2"
max = 28284
