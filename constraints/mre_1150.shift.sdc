# ============================================================================
# mre_1150.shift.sdc : top constraints, scan shift mode, 1.15 GHz grade
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks at the shift rate
# ----------------------------------------------------------------------------
# The crossings and resets keep the bound of one core period of the grade
set period 869

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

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

# The replication-table memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The functional crossings stay in place while shifting, since the scan
# flops keep their data paths. The APB request and its qualified words enter
# the core domain through two-flop synchronisers.
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Synchronised crossing from the APB domain, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge, core-ready and reset-flag synchronisers and the read data
# they qualify return to the APB domain.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Synchronised crossing into the APB domain, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The core reset is asserted asynchronously and released through its
# synchroniser, so only a bound applies. The bound ends at registers, since
# the ready outputs that the resets also hold low have the shift budget of
# half a period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
# Asynchronous core reset, no hold relation
set_false_path -hold -from [get_ports rst_n]

# The APB reset is asserted asynchronously and released through its
# synchroniser, so only a bound applies.
set_max_delay $period -ignore_clock_latency -from [get_ports presetn] -to [all_registers]
# Asynchronous APB reset, no hold relation
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Every port at half the shift period
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

set apb_inputs   [get_ports {paddr* psel penable pwrite pwdata* scan_in[9]}]
set apb_outputs  [get_ports {prdata* pready pslverr scan_out[9]}]
set core_inputs  [delete_from_list [all_inputs] [concat [get_ports {clk pclk rst_n presetn}] $apb_inputs]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs
