// ============================================================================
// mre_lane_port.sv : registers at a lane's mouth
// ============================================================================
module mre_lane_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lane_rst_n,

    // From the dispatcher
    input  logic        request_valid,
    input  logic [7:0]  request_node,
    input  logic [7:0]  request_start,
    input  logic [12:0] request_length,
    input  logic [7:0]  request_next_header,
    input  logic        request_last,
    input  logic        request_nocopy,
    output logic        credit,

    // From the register block
    input  logic        access_req,
    input  logic [1:0]  access_op,
    input  logic        access_source,
    input  logic [7:0]  access_node,
    input  logic [2:0]  access_word,
    input  logic [63:0] access_wdata,
    output logic        access_ack,
    output logic [63:0] access_rdata,
    output logic [1:0]  access_rstat,

    // Returns and events
    output logic        retire_valid,
    output logic [7:0]  retire_beats,
    output logic        event_corrected,
    output logic        event_uncorrectable,
    output logic        event_copy,

    // Lane side
    output logic        lane_rst_n_out,
    output logic        cq_valid,
    output logic [7:0]  cq_node,
    output logic [7:0]  cq_start,
    output logic [12:0] cq_len,
    output logic [7:0]  cq_nh,
    output logic        cq_last,
    output logic        cq_nocopy,
    input  logic        cq_credit,
    input  logic        rl_valid,
    input  logic [7:0]  rl_beats,
    output logic        ta_req,
    output logic [1:0]  ta_op,
    output logic        ta_source,
    output logic [7:0]  ta_node,
    output logic [2:0]  ta_word,
    output logic [63:0] ta_wdata,
    input  logic        ta_ack,
    input  logic [63:0] ta_rdata,
    input  logic [1:0]  ta_rstat,
    input  logic        ev_corr,
    input  logic        ev_uncorr,
    input  logic        ev_copy
);

    // Lane reset
    always_ff @(posedge clk) begin
        lane_rst_n_out <= lane_rst_n;
    end

    // Pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cq_valid            <= 1'b0;
            ta_req              <= 1'b0;
            credit              <= 1'b0;
            retire_valid        <= 1'b0;
            access_ack          <= 1'b0;
            event_corrected     <= 1'b0;
            event_uncorrectable <= 1'b0;
            event_copy          <= 1'b0;
        end else begin
            cq_valid            <= request_valid;
            ta_req              <= access_req;
            credit              <= cq_credit;
            retire_valid        <= rl_valid;
            access_ack          <= ta_ack;
            event_corrected     <= ev_corr;
            event_uncorrectable <= ev_uncorr;
            event_copy          <= ev_copy;
        end
    end

    // Fields
    always_ff @(posedge clk) begin
        cq_node      <= request_node;
        cq_start     <= request_start;
        cq_len       <= request_length;
        cq_nh        <= request_next_header;
        cq_last      <= request_last;
        cq_nocopy    <= request_nocopy;
        ta_op        <= access_op;
        ta_source    <= access_source;
        ta_node      <= access_node;
        ta_word      <= access_word;
        ta_wdata     <= access_wdata;
        retire_beats <= rl_beats;
        access_rdata <= ta_rdata;
        access_rstat <= ta_rstat;
    end

endmodule
