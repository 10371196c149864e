# ============================================================================
# mre_lane.shift.sdc : lane constraints, scan shift mode
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock at the shift rate
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift is on in this mode
set_case_analysis 1 [get_ports scan_en]
# Test mode is on in this mode
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Every port at half the shift period
# ----------------------------------------------------------------------------
set core    [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]

set_input_delay  {*}$core -max 5000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 5000 $outputs
set_output_delay {*}$core -min 0    $outputs
