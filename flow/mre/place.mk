# ============================================================================
# place.mk : top placement and scan chain settings
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 7 run through the lanes in the RTL. The top's own flops form
# chain 8 on clk and chain 9 on pclk.
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS           = clk {8} pclk {9}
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
