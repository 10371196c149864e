# ============================================================================
# synth_canonicalize.tcl : lane instances without parameters
# ============================================================================
# The lanes are black boxes here, and the reader hands each instance the
# lane's default COPIES. Written into the netlist, that override is more than
# the timer's Verilog reader accepts, and the top sets none.
setparam -unset COPIES t:mre_lane
