# ============================================================================
# mre_lane_1150.func.sdc : lane constraints, functional mode, 1.15 GHz grade
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# The grade's period, 869 ps, and the lane's port budgets at the same
# shares of it as in the 1.06 GHz grade: the west edge 500 of 943 ps, the
# east edge the top's 348 ps plus 20 ps for its port buffer and the strip.
set period      869
set west_budget 461
set east_budget 368

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Test mode is off in functional mode
set_case_analysis 0 [get_ports test_mode]

# SCAN_FREE is set by the flow only, so that shift paths also get hold repair.
if {![info exists ::env(SCAN_FREE)]} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
# Block views are written without a driving cell, which would otherwise be
# counted again at the top.
if {![info exists ::mre_abstract]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# West edge: broadcast, copy requests, retire, table access, events
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

# The flow repairs input hold against one register that stood at the mean
# arrival when the tree was built, while sign-off counts from the mean of the
# routed tree at every corner. On L6 the two were 15 to 21 ps apart at FF and
# 226 input paths missed hold, so the flow alone asks 25 ps more.
set input_hold [expr {[info exists ::env(SCAN_FREE)] && ![info exists ::mre_abstract] ? -25 : 0}]

set west_inputs [get_ports {rst_n bc_valid bc_addr* bc_data* cq_valid cq_node* cq_start* cq_len*
                            cq_nh* cq_last cq_nocopy ta_req ta_op* ta_source ta_node* ta_word* ta_wdata*}]
set west_outputs [get_ports {cq_credit rl_valid rl_beats* ta_ack ta_rdata* ta_rstat* ev_corr ev_uncorr ev_copy}]

set_input_delay  {*}$core -max $west_budget $west_inputs
set_input_delay  {*}$core -min $input_hold $west_inputs
set_output_delay {*}$core -max $west_budget $west_outputs
set_output_delay {*}$core -min 0   $west_outputs

# ----------------------------------------------------------------------------
# East edge: egress
# ----------------------------------------------------------------------------
set egress_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set egress_inputs  [get_ports m_axis_tready]

set_input_delay  {*}$core -max $east_budget $egress_inputs
set_input_delay  {*}$core -min $input_hold $egress_inputs
set_output_delay {*}$core -max $east_budget $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
set test_inputs  [get_ports scan_in*]
set test_outputs [get_ports scan_out*]
set enables      [get_ports {scan_en test_mode}]

set_input_delay  {*}$core -max $west_budget $test_inputs
set_input_delay  {*}$core -min $input_hold $test_inputs
set_output_delay {*}$core -max $west_budget $test_outputs
set_output_delay {*}$core -min 0   $test_outputs

# The enables are static in this mode. The flow leaves scan_en free and
# times it from the clock edge, so that its tree fits one core period.
set_input_delay  {*}$core 0 $enables
