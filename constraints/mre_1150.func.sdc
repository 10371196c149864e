# ============================================================================
# mre_1150.func.sdc : top constraints, functional mode, 1.15 GHz grade
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The grade's period, 869 ps, and the port budgets of its specification:
# the same shares of the period as 425 and 377 of 943 ps.
set period         869
set ingress_budget 392
set egress_budget  348

create_clock -name clk  -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# SCAN_FREE is set by the flow only, so that shift paths also get hold repair
# and the test enables get buffer trees, which repair skips on a constant net.
if {![info exists ::env(SCAN_FREE)]} {
    # Test mode and scan shift are off in functional mode
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Routed slews read up to 1.7 times the placement estimate on wide nets
    set_max_fanout 16 [current_design]

    # Test mode is static, and free here only so that its net is buffered.
    # Timed from clk, it would reach the APB outputs through the reset
    # bypass and leave a 4 ns miss that repair cannot close.
    set_false_path -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The replication-table memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The APB request and the address and write data it qualifies enter the core
# domain through two-flop synchronisers, so one core period bounds their skew.
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Synchronised crossing from the APB domain, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge, core-ready and reset-flag synchronisers and the read data
# they qualify return to the APB domain, bounded by one core period.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Synchronised crossing into the APB domain, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The core reset is asserted asynchronously and released through its
# synchroniser, so only a bound applies.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous core reset, no hold relation
set_false_path -hold -from [get_ports rst_n]

# The APB reset is asserted asynchronously and released through its
# synchroniser, so only a bound applies.
set_max_delay $period -ignore_clock_latency -from [get_ports presetn]
# Asynchronous APB reset, no hold relation
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Ingress, west edge
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set ingress_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set ingress_outputs [get_ports s_axis_tready]

set_input_delay  {*}$core -max $ingress_budget $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max $ingress_budget $ingress_outputs
set_output_delay {*}$core -min 0   $ingress_outputs

# ----------------------------------------------------------------------------
# Egress, east edge
# ----------------------------------------------------------------------------
set egress_inputs  [get_ports {m0_axis_tready m1_axis_tready m2_axis_tready m3_axis_tready}]
set egress_outputs [get_ports {m?_axis_tdata* m?_axis_tkeep* m?_axis_tlast m?_axis_tvalid}]

set_input_delay  {*}$core -max $egress_budget $egress_inputs
set_input_delay  {*}$core -min 0   $egress_inputs
set_output_delay {*}$core -max $egress_budget $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs

# ----------------------------------------------------------------------------
# APB, north edge
# ----------------------------------------------------------------------------
set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Test ports, north edge
# ----------------------------------------------------------------------------
# Chains 0 to 8 shift in the core domain and chain 9 in the APB domain.
set core_test_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core -max $ingress_budget $core_test_inputs
set_input_delay  {*}$core -min 0   $core_test_inputs
set_output_delay {*}$core -max $ingress_budget $core_test_outputs
set_output_delay {*}$core -min 0   $core_test_outputs

# The enables are static in this mode. The flow leaves scan_en free and
# times it from the clock edge, so that its tree fits one core period.
set_input_delay  {*}$core 0 [get_ports {scan_en test_mode}]

set_input_delay  {*}$apb -max 5000 [get_ports {scan_in[9]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[9]}]
