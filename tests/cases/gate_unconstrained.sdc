# ============================================================================
# gate_unconstrained.sdc : lane clock without port delays
# ============================================================================
create_clock -name clk -period 943 [get_ports clk]

# Names a register that the lane does not have
set_false_path -hold -to [get_pins u_rotator/no_such_register/D]
