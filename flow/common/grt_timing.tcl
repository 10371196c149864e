# ============================================================================
# grt_timing.tcl : placed timing with global-route parasitics
# ============================================================================
# Judges a placement by its global route before the clock tree: the placement
# estimate misses the detours of long nets across the macro rows.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/grt_timing_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/grt_timing_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/grt_timing_paths.rpt
