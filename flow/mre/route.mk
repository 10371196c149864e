# ============================================================================
# route.mk : top routing and final stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report.
export PRE_FINAL_REPORT_TCL = $(ROOT)/flow/mre/final_pre.tcl

# Four copies of the one routed lane
export ADDITIONAL_GDS = $(LANE)/6_final.gds

# ----------------------------------------------------------------------------
# Lane clock chains balanced flat at global routing (grt_balance.tcl)
# ----------------------------------------------------------------------------
export BALANCE_LANE_NETLIST = $(LANE)/6_final.v
export BALANCE_LANE_SPEF    = $(LANE)/6_final.spef
