# Ettringite-MME tile: limits of the specification
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_256x32 = 1.5
fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# Outline fixed at RTL freeze: 106.110 x 162.000 um
[[goal]]
figure = "die_area_um2"
min = 17185
max = 17195
