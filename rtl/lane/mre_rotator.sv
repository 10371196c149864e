// ============================================================================
// mre_rotator.sv : egress byte-lane rotator and egress registers
// ============================================================================
module mre_rotator (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Header beat register
    input  logic         beat_valid,
    input  logic [255:0] beat_header,
    input  logic [15:0]  beat_header_lanes,
    input  logic [15:0]  beat_previous_lanes,
    input  logic [31:0]  beat_keep,
    input  logic         beat_last,
    input  logic [3:0]   beat_rotation,
    input  logic         beat_read,
    output logic         skid_valid,

    // Payload read data
    input  logic [255:0] payload,

    // Egress
    output logic [255:0] m_axis_tdata,
    output logic [31:0]  m_axis_tkeep,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // Completion
    output logic         copy_done,
    output logic         ev_copy
);

    // ------------------------------------------------------------------------
    // Rotate by 16-bit lanes
    // ------------------------------------------------------------------------
    logic [255:0] rotate_one;
    logic [255:0] rotate_two;
    logic [255:0] rotate_four;
    logic [255:0] rotated;

    assign rotate_one  = beat_rotation[0] ? {payload[239:0],     payload[255:240]}     : payload;
    assign rotate_two  = beat_rotation[1] ? {rotate_one[223:0],  rotate_one[255:224]}  : rotate_one;
    assign rotate_four = beat_rotation[2] ? {rotate_two[191:0],  rotate_two[255:192]}  : rotate_two;
    assign rotated     = beat_rotation[3] ? {rotate_four[127:0], rotate_four[255:128]} : rotate_four;

    // ------------------------------------------------------------------------
    // Splice
    // ------------------------------------------------------------------------
    logic         hold_clock;
    logic [255:0] previous;
    logic [255:0] spliced;
    logic [255:0] beat_data;
    logic         beat_taken;

    assign beat_taken = beat_valid & ~skid_valid;

    // previous payload beat, already rotated
    mre_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (beat_taken & beat_read),
        .scan_en (scan_en),
        .gclk    (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        previous <= rotated;
    end

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        assign spliced[16*lane +: 16] = beat_header_lanes[lane]   ? beat_header[16*lane +: 16]
                                      : beat_previous_lanes[lane] ? previous[16*lane +: 16]
                                      :                             rotated[16*lane +: 16];
    end

    for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_keep
        assign beat_data[8*byte_index +: 8] = spliced[8*byte_index +: 8] & {8{beat_keep[byte_index]}};
    end

    // ------------------------------------------------------------------------
    // Skid register
    // ------------------------------------------------------------------------
    logic         skid_clock;
    logic [255:0] skid_data;
    logic [31:0]  skid_keep;
    logic         skid_last;
    logic         egress_load;

    // m_axis_tready reaches only the two load enables below.
    assign egress_load = m_axis_tready | ~m_axis_tvalid;

    mre_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (beat_taken & m_axis_tvalid),
        .scan_en (scan_en),
        .gclk    (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_data <= beat_data;
        skid_keep <= beat_keep;
        skid_last <= beat_last;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end
        else begin
            skid_valid <= ~egress_load & (skid_valid | beat_valid);
        end
    end

    // ------------------------------------------------------------------------
    // Egress register
    // ------------------------------------------------------------------------
    logic done_toggle;
    logic done_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tkeep  <= '0;
            m_axis_tlast  <= 1'b0;
            done_toggle   <= 1'b0;
        end
        else if (egress_load) begin
            m_axis_tvalid <= skid_valid | beat_valid;
            m_axis_tkeep  <= skid_valid ? skid_keep : beat_keep;
            m_axis_tlast  <= skid_valid ? skid_last : beat_last;
            done_toggle   <= done_toggle ^ (m_axis_tvalid & m_axis_tlast);
        end
    end

    always_ff @(posedge clk) begin
        if (egress_load) begin
            m_axis_tdata <= skid_valid ? skid_data : beat_data;
        end
    end

    // ------------------------------------------------------------------------
    // Copy completion
    // ------------------------------------------------------------------------
    // The toggle flips when the egress register is reloaded over an accepted
    // last beat, which keeps m_axis_tready off every other register.
    assign copy_done = done_toggle ^ done_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            done_seen <= 1'b0;
            ev_copy   <= 1'b0;
        end
        else begin
            done_seen <= done_toggle;
            ev_copy   <= copy_done;
        end
    end

endmodule
