# ============================================================================
# g1150/synth.mk : lane constraints and synthesis, 1.15 GHz grade
# ============================================================================
export SDC_FILE               = $(ROOT)/constraints/mre_lane_1150.func.sdc
export FLOW_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 869
