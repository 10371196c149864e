# ============================================================================
# mre_1150.toml : top-level sign-off configuration, 1.15 GHz grade
# ============================================================================
include = "signoff/mre_1150.limits.toml"
design  = "designs/mre_1150.json"

# Flow variants of the top and of the lane views that it reads
[vars]
variant = "g1150"
lane    = "g1150"

[files]
synth = "build/flow/results/asap7/mre/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/mre/$variant/6_final.odb"
gds   = "build/flow/results/asap7/mre/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mre_1150.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mre_1150.shift.sdc"]

# ============================================================================
# Test ports in functional mode
# ============================================================================
# Test pins stand on the north edge beside APB, and chains 0 to 8 run on clk,
# with the ingress budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.392]
output_ns = [0.0, 0.392]

# ============================================================================
# Hardened lanes and memories
# ============================================================================
[[macro]]
name = "mre_lane"
lef  = "build/flow/results/asap7/mre_lane/$lane/mre_lane.lef"
gds  = "build/flow/results/asap7/mre_lane/$lane/6_final.gds"

[macro.lib]
slow    = "build/flow/results/asap7/mre_lane/$lane/mre_lane_slow.lib"
typical = "build/flow/results/asap7/mre_lane/$lane/mre_lane_typical.lib"
fast    = "build/flow/results/asap7/mre_lane/$lane/mre_lane_fast.lib"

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
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
reason = "APB request of the four-phase handshake, level until acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge"]
reason = "acknowledge of the four-phase handshake, level until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "held from before the acknowledge rises until the next request"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, each released through its own synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronisers, so that the tester drives reset directly"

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
names  = ["s_axis_tkeep", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "the ingress ignores the byte enables, since the length field states the payload bytes, and the two top sideband bits are reserved (Furling-MRE Interface Specification, section 2.1)"

# ============================================================================
# Coverage
# ============================================================================
[[coverage.exclude]]
module = "mre_lane_source"
text   = ["default: ;"]
reason = "the register block sends a source-register access to the lanes only for words 0 to 3, because a higher word does nothing (Furling-MRE Interface Specification, section 7.3), and the lane is driven only by the top, so no input reaches the empty arm for words 4 to 7"

[[coverage.exclude]]
module = "mre_regs"
text   = ["end else if (!request_sync) begin"]
reason = "presetn is shared with the APB bus that serves the engine (Furling-MRE Integration Notes, section 2), so psel is low in an APB reset and a request that the reset withdraws rose before presetn fell. The APB side lowers it at the third pclk edge after presetn falls, more than 20 ns later. The core has then finished any command, which takes at most 13 clk cycles from the request (two or three in the synchroniser and 10 busy for the longest, a table read served by a lane), so the request is never seen low while a command is in progress"

# ============================================================================
# Power
# ============================================================================
# Bumps stand 50 um apart on each rail, staggered by 25 um, over the M9
# straps of the mesh (VDD at x = 9.28 + 50 k, VSS at x = 31.08 + 50 k). Each
# bump feeds its strap over the 16 um of its pad, one line of three points.
[power]
mode = "func"
sources.VDD = [
    ["M9", 9.28, 17.0], ["M9", 9.28, 25.0], ["M9", 9.28, 33.0],
    ["M9", 9.28, 67.0], ["M9", 9.28, 75.0], ["M9", 9.28, 83.0],
    ["M9", 9.28, 117.0], ["M9", 9.28, 125.0], ["M9", 9.28, 133.0],
    ["M9", 9.28, 167.0], ["M9", 9.28, 175.0], ["M9", 9.28, 183.0],
    ["M9", 9.28, 217.0], ["M9", 9.28, 225.0], ["M9", 9.28, 233.0],
    ["M9", 9.28, 267.0], ["M9", 9.28, 275.0], ["M9", 9.28, 283.0],
    ["M9", 9.28, 317.0], ["M9", 9.28, 325.0], ["M9", 9.28, 333.0],
    ["M9", 59.28, 17.0], ["M9", 59.28, 25.0], ["M9", 59.28, 33.0],
    ["M9", 59.28, 67.0], ["M9", 59.28, 75.0], ["M9", 59.28, 83.0],
    ["M9", 59.28, 117.0], ["M9", 59.28, 125.0], ["M9", 59.28, 133.0],
    ["M9", 59.28, 167.0], ["M9", 59.28, 175.0], ["M9", 59.28, 183.0],
    ["M9", 59.28, 217.0], ["M9", 59.28, 225.0], ["M9", 59.28, 233.0],
    ["M9", 59.28, 267.0], ["M9", 59.28, 275.0], ["M9", 59.28, 283.0],
    ["M9", 59.28, 317.0], ["M9", 59.28, 325.0], ["M9", 59.28, 333.0],
    ["M9", 109.28, 17.0], ["M9", 109.28, 25.0], ["M9", 109.28, 33.0],
    ["M9", 109.28, 67.0], ["M9", 109.28, 75.0], ["M9", 109.28, 83.0],
    ["M9", 109.28, 117.0], ["M9", 109.28, 125.0], ["M9", 109.28, 133.0],
    ["M9", 109.28, 167.0], ["M9", 109.28, 175.0], ["M9", 109.28, 183.0],
    ["M9", 109.28, 217.0], ["M9", 109.28, 225.0], ["M9", 109.28, 233.0],
    ["M9", 109.28, 267.0], ["M9", 109.28, 275.0], ["M9", 109.28, 283.0],
    ["M9", 109.28, 317.0], ["M9", 109.28, 325.0], ["M9", 109.28, 333.0],
    ["M9", 159.28, 17.0], ["M9", 159.28, 25.0], ["M9", 159.28, 33.0],
    ["M9", 159.28, 67.0], ["M9", 159.28, 75.0], ["M9", 159.28, 83.0],
    ["M9", 159.28, 117.0], ["M9", 159.28, 125.0], ["M9", 159.28, 133.0],
    ["M9", 159.28, 167.0], ["M9", 159.28, 175.0], ["M9", 159.28, 183.0],
    ["M9", 159.28, 217.0], ["M9", 159.28, 225.0], ["M9", 159.28, 233.0],
    ["M9", 159.28, 267.0], ["M9", 159.28, 275.0], ["M9", 159.28, 283.0],
    ["M9", 159.28, 317.0], ["M9", 159.28, 325.0], ["M9", 159.28, 333.0],
    ["M9", 209.28, 17.0], ["M9", 209.28, 25.0], ["M9", 209.28, 33.0],
    ["M9", 209.28, 67.0], ["M9", 209.28, 75.0], ["M9", 209.28, 83.0],
    ["M9", 209.28, 117.0], ["M9", 209.28, 125.0], ["M9", 209.28, 133.0],
    ["M9", 209.28, 167.0], ["M9", 209.28, 175.0], ["M9", 209.28, 183.0],
    ["M9", 209.28, 217.0], ["M9", 209.28, 225.0], ["M9", 209.28, 233.0],
    ["M9", 209.28, 267.0], ["M9", 209.28, 275.0], ["M9", 209.28, 283.0],
    ["M9", 209.28, 317.0], ["M9", 209.28, 325.0], ["M9", 209.28, 333.0],
    ["M9", 259.28, 17.0], ["M9", 259.28, 25.0], ["M9", 259.28, 33.0],
    ["M9", 259.28, 67.0], ["M9", 259.28, 75.0], ["M9", 259.28, 83.0],
    ["M9", 259.28, 117.0], ["M9", 259.28, 125.0], ["M9", 259.28, 133.0],
    ["M9", 259.28, 167.0], ["M9", 259.28, 175.0], ["M9", 259.28, 183.0],
    ["M9", 259.28, 217.0], ["M9", 259.28, 225.0], ["M9", 259.28, 233.0],
    ["M9", 259.28, 267.0], ["M9", 259.28, 275.0], ["M9", 259.28, 283.0],
    ["M9", 259.28, 317.0], ["M9", 259.28, 325.0], ["M9", 259.28, 333.0],
]
sources.VSS = [
    ["M9", 31.08, 42.0], ["M9", 31.08, 50.0], ["M9", 31.08, 58.0],
    ["M9", 31.08, 92.0], ["M9", 31.08, 100.0], ["M9", 31.08, 108.0],
    ["M9", 31.08, 142.0], ["M9", 31.08, 150.0], ["M9", 31.08, 158.0],
    ["M9", 31.08, 192.0], ["M9", 31.08, 200.0], ["M9", 31.08, 208.0],
    ["M9", 31.08, 242.0], ["M9", 31.08, 250.0], ["M9", 31.08, 258.0],
    ["M9", 31.08, 292.0], ["M9", 31.08, 300.0], ["M9", 31.08, 308.0],
    ["M9", 31.08, 342.0], ["M9", 31.08, 350.0], ["M9", 31.08, 358.0],
    ["M9", 81.08, 42.0], ["M9", 81.08, 50.0], ["M9", 81.08, 58.0],
    ["M9", 81.08, 92.0], ["M9", 81.08, 100.0], ["M9", 81.08, 108.0],
    ["M9", 81.08, 142.0], ["M9", 81.08, 150.0], ["M9", 81.08, 158.0],
    ["M9", 81.08, 192.0], ["M9", 81.08, 200.0], ["M9", 81.08, 208.0],
    ["M9", 81.08, 242.0], ["M9", 81.08, 250.0], ["M9", 81.08, 258.0],
    ["M9", 81.08, 292.0], ["M9", 81.08, 300.0], ["M9", 81.08, 308.0],
    ["M9", 81.08, 342.0], ["M9", 81.08, 350.0], ["M9", 81.08, 358.0],
    ["M9", 131.08, 42.0], ["M9", 131.08, 50.0], ["M9", 131.08, 58.0],
    ["M9", 131.08, 92.0], ["M9", 131.08, 100.0], ["M9", 131.08, 108.0],
    ["M9", 131.08, 142.0], ["M9", 131.08, 150.0], ["M9", 131.08, 158.0],
    ["M9", 131.08, 192.0], ["M9", 131.08, 200.0], ["M9", 131.08, 208.0],
    ["M9", 131.08, 242.0], ["M9", 131.08, 250.0], ["M9", 131.08, 258.0],
    ["M9", 131.08, 292.0], ["M9", 131.08, 300.0], ["M9", 131.08, 308.0],
    ["M9", 131.08, 342.0], ["M9", 131.08, 350.0], ["M9", 131.08, 358.0],
    ["M9", 181.08, 42.0], ["M9", 181.08, 50.0], ["M9", 181.08, 58.0],
    ["M9", 181.08, 92.0], ["M9", 181.08, 100.0], ["M9", 181.08, 108.0],
    ["M9", 181.08, 142.0], ["M9", 181.08, 150.0], ["M9", 181.08, 158.0],
    ["M9", 181.08, 192.0], ["M9", 181.08, 200.0], ["M9", 181.08, 208.0],
    ["M9", 181.08, 242.0], ["M9", 181.08, 250.0], ["M9", 181.08, 258.0],
    ["M9", 181.08, 292.0], ["M9", 181.08, 300.0], ["M9", 181.08, 308.0],
    ["M9", 181.08, 342.0], ["M9", 181.08, 350.0], ["M9", 181.08, 358.0],
    ["M9", 231.08, 42.0], ["M9", 231.08, 50.0], ["M9", 231.08, 58.0],
    ["M9", 231.08, 92.0], ["M9", 231.08, 100.0], ["M9", 231.08, 108.0],
    ["M9", 231.08, 142.0], ["M9", 231.08, 150.0], ["M9", 231.08, 158.0],
    ["M9", 231.08, 192.0], ["M9", 231.08, 200.0], ["M9", 231.08, 208.0],
    ["M9", 231.08, 242.0], ["M9", 231.08, 250.0], ["M9", 231.08, 258.0],
    ["M9", 231.08, 292.0], ["M9", 231.08, 300.0], ["M9", 231.08, 308.0],
    ["M9", 231.08, 342.0], ["M9", 231.08, 350.0], ["M9", 231.08, 358.0],
]
