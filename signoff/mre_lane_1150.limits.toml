# Lane partition, 1.15 GHz speed grade: limits of the specification
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Memory budgets of the 1.06 GHz grade, scaled to 1.15 GHz
[power]
macro_mw.fakeram_256x64 = 1.63
macro_mw.fakeregfile_128x64 = 2.72

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline of release 1.0, kept so that the grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
min = 18150
max = 18300
