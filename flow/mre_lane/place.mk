# ============================================================================
# place.mk : lane placement and scan chain settings
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS           = clk {0 1 2 3 4 5 6 7}
export SCAN_BUFFER           = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL  = $(ROOT)/flow/mre_lane/pins.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/supplies.tcl
