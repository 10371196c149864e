# ============================================================================
# mre_lane_1150.toml : lane partition sign-off configuration, 1.15 GHz grade
# ============================================================================
include = "signoff/mre_lane_1150.limits.toml"
design  = "designs/mre_lane_1150.json"

# Flow variant of the lane
[vars]
variant = "g1150"

[files]
synth = "build/flow/results/asap7/mre_lane/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/mre_lane/$variant/6_final.odb"
gds   = "build/flow/results/asap7/mre_lane/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mre_lane_1150.func.sdc"]

# The shift mode holds no figure of the core period: both grades share it
[[mode]]
name = "shift"
sdc  = ["constraints/mre_lane.shift.sdc"]

# ============================================================================
# Port budgets of the lane
# ============================================================================
# West edge: a register on each side of the boundary, the top's at the
# lane's mouth in its column; 500 of 943 ps in the 1.06 GHz grade, the same
# share of 869 ps.
[[timing.port]]
name      = ["rst_n", "bc_*", "cq_*", "rl_*", "ta_*", "ev_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.461]
output_ns = [0.0, 0.461]

# East edge: the top's 348 ps plus 20 ps for its port buffer and the strip
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.368]
output_ns = [0.0, 0.368]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10.0

# ============================================================================
# Memories from the restricted set
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
lef   = "build/memset/lef/fakeram_256x64.lef"
lib   = { typical = "build/memset/lib/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/memset/lef/fakeregfile_128x64.lef"
lib   = { typical = "build/memset/lib/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and chained by location after global placement"

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane keeps the test_mode port of its port list (Furling-MRE Interface Specification, section 9) but has no load for it, because its reset arrives synchronised from the top, which bypasses its own synchronisers in test mode, and its clock gates take the test enable from scan_en"

# ============================================================================
# Lane bench
# ============================================================================
# Drives the lane's own ports, including inputs that the top never sends
[[extra_bench]]
top      = "mre_lane_tb"
files    = ["model/mre_model.sv", "tb/mre_lane_tb.sv"]
plusargs = ["+test=lane_copies", "+test=lane_backpressure +seed=2", "+test=lane_tables", "+test=lane_meeting", "+test=lane_reset"]

# ============================================================================
# Coverage
# ============================================================================
[[coverage.exclude]]
module = "mre_lane_source"
text   = ["default: ;"]
reason = "the register block sends a source-register access to the lanes only for words 0 to 3, because a higher word does nothing (Furling-MRE Interface Specification, section 7.3), and the lane is driven only by the top, so no input reaches the empty arm for words 4 to 7"

# ============================================================================
# Power
# ============================================================================
# The lane is fed over its M6 strap pins, and each memory counts at the
# specification's budget.
[power]
mode = "func"
