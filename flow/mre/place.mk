# ============================================================================
# place.mk : top placement and scan chain settings
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 7 run through the four lanes in the RTL, and each carries four
# times the length of that chain in one lane, as the lane's views give it.
# The top's own clk flops are shared so that chains 0 to 8 come out equal.
# Chains 0 to 7 each take a segment of the northern part behind u_lane3, so
# that they end next to their scan_out pins, and chain 8 keeps the rest.
# Chain 9 shifts on pclk.
LANE_CHAINS := $(if $(wildcard $(LANE)/mre_lane_scan.txt),$(shell cat $(LANE)/mre_lane_scan.txt))
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS           = clk {0 1 2 3 4 5 6 7 8} pclk {9}
export SCAN_BLOCK_FLOPS      = $(shell echo $(LANE_CHAINS) | awk '{for (i = 1; i < NF; i += 2) printf "%s %d ", $$i, 4 * $$(i + 1)}')
export SCAN_BUFFER           = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export PLACE_PINS_ARGS       = -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL  = $(ROOT)/flow/mre/pins.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/supplies.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# Routed slews came out 1.5 to 1.7 times the placement estimate, so repair
# works to 60% of the slew limit.
export SLEW_MARGIN           = 40
export CAP_MARGIN            = 20
