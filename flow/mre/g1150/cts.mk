# ============================================================================
# g1150/cts.mk : top clock tree, 1.15 GHz grade
# ============================================================================
# The clock gates come off the tree builder and join the register tree at
# the net of the arrival that suits each, balanced at global routing
# (gate_pre.tcl, gate_post.tcl). The lane chains and repair follow.
export PRE_CTS_TCL     = $(ROOT)/flow/common/gate_pre.tcl
export POST_CTS_TCL    = $(ROOT)/flow/common/gate_post.tcl
export GATE_CLOCK_PORT = clk
export GATE_HOOK       = level
export GATE_NEXT_TCL   = $(ROOT)/flow/mre/cts_post.tcl
export GATE_ROUTING_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)
