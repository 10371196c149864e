# ============================================================================
# g1150/cts.mk : lane clock tree, 1.15 GHz grade
# ============================================================================
# The clock gates come off the tree builder and join the register tree at
# its root, balanced at global routing (gate_pre.tcl, gate_post.tcl).
export PRE_CTS_TCL     = $(ROOT)/flow/common/gate_pre.tcl
export POST_CTS_TCL    = $(ROOT)/flow/common/gate_post.tcl
export GATE_CLOCK_PORT = clk
export GATE_HOOK       = root
export GATE_NEXT_TCL   = $(ROOT)/flow/common/cts_post.tcl
export GATE_ROUTING_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)
