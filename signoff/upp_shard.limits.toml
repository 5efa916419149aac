kind = "block"
kit = "asap7"
cells = 48000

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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 5.0 }

# outline at RTL freeze: 196.56 x 140.40 um, 56% utilization
[[goal]]
figure = "die_area_um2"
max = 27598
