# Replication engine top level, 1.15 GHz speed grade: limits of the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Memory budget of the 1.06 GHz grade, scaled to 1.15 GHz
[power]
macro_mw.fakeram_256x64 = 1.63

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress, west edge: 425 of 943 ps, the same share of 869 ps
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.392]

# Egress, east edge: 377 of 943 ps, the same share of 869 ps
[[timing.port]]
name = ["m0_axis_*", "m1_axis_*", "m2_axis_*", "m3_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.348]
output_ns = [0.0, 0.348]

# APB, north edge
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Latency, throughput and outline
[[goal]]
figure = "bench_max_first_copy_latency"
max = 15

[[goal]]
figure = "bench_packet_interval"
max = 24

[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.295
max = 1.305

# Outline of release 1.0, kept so that the grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
min = 102400
max = 103000
