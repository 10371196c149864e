// ============================================================================
// reset_x_unknown.sv : control outputs held unknown after reset
// ============================================================================
module reset_x_unknown;

  // As from registers without a reset, on a one-bit output and one bus bit
  initial begin
    force reset_x_tb.dut.pslverr          = 1'bx;
    force reset_x_tb.dut.m2_axis_tkeep[5] = 1'bx;
  end

endmodule
