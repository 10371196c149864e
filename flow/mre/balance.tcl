# ============================================================================
# balance.tcl : netlist and parasitics of the routed top for balancing
# ============================================================================
# The lane views put the lanes' registers 10 to 20 ps off the flat figure,
# so the lane clock pins are balanced in a flat session (balance_flat.tcl)
# on the lanes' own netlist and parasitics. This session writes the top's
# side of it from the filled database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_balance.spef
write_verilog $::env(RESULTS_DIR)/6_balance.v
