kind = "block"
kit = "asap7"
cells = 115000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x28 = 0.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 147.744 x 155.52 um, 63% starting utilization of the 64-entry bank
[[goal]]
figure = "die_area_um2"
max = 22978
