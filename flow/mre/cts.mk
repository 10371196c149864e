# ============================================================================
# cts.mk : top clock tree and repair settings
# ============================================================================
# As in the lane, the memories join the register tree after it is built and
# port budgets are set against the built tree before repair. The lanes stay
# on the tree builder's macro tree, and cts_post.tcl delays each lane's clock
# pin until the lane's registers meet the top's.
export PRE_CTS_TCL            = $(ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(ROOT)/flow/mre/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 0

# Leaves of at most 20 registers: a leaf of 30 over 59 um broke the 60 ps
# clock slew limit at TT
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
                                -sink_clustering_max_diameter 25 -sink_clustering_size 20
