# ============================================================================
# final.mk : top routed-database repair ahead of the final report
# ============================================================================
# final_pre.tcl sets the M8 and M9 resistance and runs the repair
export ECO_SETUP_MARGIN  = 10
export ECO_EARLIER_SWAPS = 6_balance_swaps.tcl
