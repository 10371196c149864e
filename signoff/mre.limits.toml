# Replication engine top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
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

# Ingress, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Egress, east edge
[[timing.port]]
name = ["m0_axis_*", "m1_axis_*", "m2_axis_*", "m3_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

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

# Outline frozen with the RTL: four lanes, their channels, the top column
[[goal]]
figure = "die_area_um2"
min = 102400
max = 103000
