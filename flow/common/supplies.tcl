# ============================================================================
# supplies.tcl : supply pins of cells added since the grid
# ============================================================================
# Repair and scan buffers arrive without supply connections, which the flow
# itself makes only at its final report.
global_connect
