// ============================================================================
// reset_x_tb.sv : control outputs known after both resets
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The core's internal reset ends about 20 clk cycles after rst_n rises and
  // the APB side about 4 pclk cycles after presetn, so both have ended well
  // before the window opens.
  localparam real CLK_HALF_NS   = 0.4715;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam int  RESET_PCLK    = 4;
  localparam int  SETTLE_CLK    = 40;
  localparam int  SETTLE_PCLK   = 8;
  localparam int  WINDOW_CLK    = 64;
  localparam int  OUTPUTS       = 16;

  // ==========================================================================
  // Ports, every input at 0 and data outputs open
  // ==========================================================================
  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic         s_axis_tready;
  logic [31:0]  m0_axis_tkeep;
  logic         m0_axis_tlast;
  logic         m0_axis_tvalid;
  logic [31:0]  m1_axis_tkeep;
  logic         m1_axis_tlast;
  logic         m1_axis_tvalid;
  logic [31:0]  m2_axis_tkeep;
  logic         m2_axis_tlast;
  logic         m2_axis_tvalid;
  logic [31:0]  m3_axis_tkeep;
  logic         m3_axis_tlast;
  logic         m3_axis_tvalid;
  logic         pready;
  logic         pslverr;
  logic [9:0]   scan_out;

  mre dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (256'd0),
    .s_axis_tkeep   (32'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m0_axis_tdata  (),
    .m0_axis_tkeep  (m0_axis_tkeep),
    .m0_axis_tlast  (m0_axis_tlast),
    .m0_axis_tvalid (m0_axis_tvalid),
    .m0_axis_tready (1'b0),
    .m1_axis_tdata  (),
    .m1_axis_tkeep  (m1_axis_tkeep),
    .m1_axis_tlast  (m1_axis_tlast),
    .m1_axis_tvalid (m1_axis_tvalid),
    .m1_axis_tready (1'b0),
    .m2_axis_tdata  (),
    .m2_axis_tkeep  (m2_axis_tkeep),
    .m2_axis_tlast  (m2_axis_tlast),
    .m2_axis_tvalid (m2_axis_tvalid),
    .m2_axis_tready (1'b0),
    .m3_axis_tdata  (),
    .m3_axis_tkeep  (m3_axis_tkeep),
    .m3_axis_tlast  (m3_axis_tlast),
    .m3_axis_tvalid (m3_axis_tvalid),
    .m3_axis_tready (1'b0),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (12'd0),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .pwdata         (32'd0),
    .prdata         (),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  string       names  [OUTPUTS];
  logic [31:0] values [OUTPUTS];
  logic [31:0] first  [OUTPUTS];
  logic        failed [OUTPUTS];
  realtime     when   [OUTPUTS];

  initial begin
    names[0]  = "s_axis_tready";
    names[1]  = "m0_axis_tvalid";
    names[2]  = "m0_axis_tlast";
    names[3]  = "m0_axis_tkeep";
    names[4]  = "m1_axis_tvalid";
    names[5]  = "m1_axis_tlast";
    names[6]  = "m1_axis_tkeep";
    names[7]  = "m2_axis_tvalid";
    names[8]  = "m2_axis_tlast";
    names[9]  = "m2_axis_tkeep";
    names[10] = "m3_axis_tvalid";
    names[11] = "m3_axis_tlast";
    names[12] = "m3_axis_tkeep";
    names[13] = "pready";
    names[14] = "pslverr";
    names[15] = "scan_out";
  end

  // Narrow outputs are zero-extended, so only their own bits can be unknown.
  always_comb begin
    values[0]  = {31'd0, s_axis_tready};
    values[1]  = {31'd0, m0_axis_tvalid};
    values[2]  = {31'd0, m0_axis_tlast};
    values[3]  = m0_axis_tkeep;
    values[4]  = {31'd0, m1_axis_tvalid};
    values[5]  = {31'd0, m1_axis_tlast};
    values[6]  = m1_axis_tkeep;
    values[7]  = {31'd0, m2_axis_tvalid};
    values[8]  = {31'd0, m2_axis_tlast};
    values[9]  = m2_axis_tkeep;
    values[10] = {31'd0, m3_axis_tvalid};
    values[11] = {31'd0, m3_axis_tlast};
    values[12] = m3_axis_tkeep;
    values[13] = {31'd0, pready};
    values[14] = {31'd0, pslverr};
    values[15] = {22'd0, scan_out};
  end

  // ==========================================================================
  // Reset, settle, then sample before every clk edge
  // ==========================================================================
  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      failed[i] = 1'b0;
    end

    repeat (RESET_PCLK) @(posedge pclk);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("reset_x: resets released at %0.3f ns", $realtime);

    fork
      repeat (SETTLE_CLK) @(posedge clk);
      repeat (SETTLE_PCLK) @(posedge pclk);
    join

    $display("reset_x: window of %0d clk cycles from %0.3f ns", WINDOW_CLK, $realtime);
    repeat (WINDOW_CLK) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (!failed[i] && $isunknown(values[i])) begin
          failed[i] = 1'b1;
          first[i]  = values[i];
          when[i]   = $realtime;
        end
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (failed[i]) begin
        $display("reset_x: FAIL %s unknown at %0.3f ns (%b)", names[i], when[i], first[i]);
      end else begin
        $display("reset_x: PASS %s", names[i]);
      end
    end
    $display("reset_x: %0d outputs checked", OUTPUTS);
    $finish;
  end

endmodule
