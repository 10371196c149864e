// ============================================================================
// mre_lane.sv : replication lane partition
// ============================================================================
module mre_lane #(
    parameter int COPIES = 3
) (
    input  logic         clk,
    input  logic         rst_n,

    // Payload broadcast
    input  logic         bc_valid,
    input  logic [7:0]   bc_addr,
    input  logic [255:0] bc_data,

    // Copy requests
    input  logic         cq_valid,
    input  logic [7:0]   cq_node,
    input  logic [7:0]   cq_start,
    input  logic [12:0]  cq_len,
    input  logic [7:0]   cq_nh,
    input  logic         cq_last,
    input  logic         cq_nocopy,
    output logic         cq_credit,

    // Retire
    output logic         rl_valid,
    output logic [7:0]   rl_beats,

    // Table and register access
    input  logic         ta_req,
    input  logic [1:0]   ta_op,
    input  logic         ta_source,
    input  logic [7:0]   ta_node,
    input  logic [2:0]   ta_word,
    input  logic [63:0]  ta_wdata,
    output logic         ta_ack,
    output logic [63:0]  ta_rdata,
    output logic [1:0]   ta_rstat,

    // Events
    output logic         ev_corr,
    output logic         ev_uncorr,
    output logic         ev_copy,

    // Egress
    output logic [255:0] m_axis_tdata,
    output logic [31:0]  m_axis_tkeep,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

endmodule
