kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 1.2 }

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[goal]]
figure = "die_area_um2"
max = 24000.0
