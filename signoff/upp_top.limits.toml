kind = "block"
kit = "asap7"
cells = 32000

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["hdr*", "res*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["evt*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { pvt_sensor = 1.0 }

[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_event_interval_cycles"
max = 16.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# outline at RTL freeze: 817.56 x 403.38 um, about 2:1
[[goal]]
figure = "die_area_um2"
max = 329788

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2
