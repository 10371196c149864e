// ============================================================================
// mre.sv : multicast replication engine top level
// ============================================================================
module mre (
    input  logic         clk,
    input  logic         rst_n,

    // Ingress
    input  logic [255:0] s_axis_tdata,
    input  logic [31:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic [31:0]  s_axis_tuser,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // Egress 0
    output logic [255:0] m0_axis_tdata,
    output logic [31:0]  m0_axis_tkeep,
    output logic         m0_axis_tlast,
    output logic         m0_axis_tvalid,
    input  logic         m0_axis_tready,

    // Egress 1
    output logic [255:0] m1_axis_tdata,
    output logic [31:0]  m1_axis_tkeep,
    output logic         m1_axis_tlast,
    output logic         m1_axis_tvalid,
    input  logic         m1_axis_tready,

    // Egress 2
    output logic [255:0] m2_axis_tdata,
    output logic [31:0]  m2_axis_tkeep,
    output logic         m2_axis_tlast,
    output logic         m2_axis_tvalid,
    input  logic         m2_axis_tready,

    // Egress 3
    output logic [255:0] m3_axis_tdata,
    output logic [31:0]  m3_axis_tkeep,
    output logic         m3_axis_tlast,
    output logic         m3_axis_tvalid,
    input  logic         m3_axis_tready,

    // APB
    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  paddr,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out
);

endmodule
