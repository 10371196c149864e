# ============================================================================
# g1150/synth.mk : top constraints and synthesis, 1.15 GHz grade
# ============================================================================
export SDC_FILE               = $(ROOT)/constraints/mre_1150.func.sdc
export FLOW_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 869
