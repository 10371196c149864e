// ============================================================================
// mre_dispatch.sv : dispatch queue and per-lane copy requests
// ============================================================================
module mre_dispatch #(
    parameter int COPIES = 3
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Corrected entry
    input  logic             entry_valid,
    input  logic [87:0]      entry_branches,
    input  logic             entry_uncorrectable,
    input  logic [12:0]      entry_length,
    input  logic [7:0]       entry_next_header,
    input  logic [7:0]       entry_start,

    // Copy requests
    input  logic [3:0]       credit,
    output logic [3:0]       request_valid,
    output logic [3:0][7:0]  request_node,
    output logic [3:0][7:0]  request_start,
    output logic [3:0][12:0] request_length,
    output logic [3:0][7:0]  request_next_header,
    output logic [3:0]       request_last,
    output logic [3:0]       request_nocopy,

    // Queue and events
    output logic             slot_free,
    output logic             packet_drop
);

    localparam int CREDIT_BITS = (COPIES > 3) ? 3 : 2;

    function automatic logic [7:0] lowest_bit(input logic [7:0] bits);
        logic [7:0] result;
        result = '0;
        for (int b = 7; b >= 0; b--) begin
            if (bits[b]) begin
                result = '0;
                result[b] = 1'b1;
            end
        end
        return result;
    endfunction

    // Branches of the new entry by lane
    logic [3:0][7:0] entry_mask;
    logic [7:0][7:0] entry_node;
    logic [7:0]      entry_branch_valid;

    for (genvar b = 0; b < 8; b++) begin : g_branch
        assign entry_branch_valid[b] = entry_branches[11 * b];
        assign entry_node[b]         = entry_branches[11 * b + 10 : 11 * b + 3];
        for (genvar k = 0; k < 4; k++) begin : g_lane
            assign entry_mask[k][b] = entry_branches[11 * b]
                                   && (entry_branches[11 * b + 2 : 11 * b + 1] == 2'(k));
        end
    end

    // Drop count, a cycle later to keep it off the correction path
    logic       written;
    logic       written_uncorrectable;
    logic [7:0] written_branch_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written     <= 1'b0;
            packet_drop <= 1'b0;
        end else begin
            written     <= entry_valid;
            packet_drop <= written && (written_uncorrectable || (written_branch_valid == 8'd0));
        end
    end

    always_ff @(posedge clk) begin
        written_uncorrectable <= entry_uncorrectable;
        written_branch_valid  <= entry_branch_valid;
    end

    // Queue slots, with branch masks and progress kept by lane
    logic [3:0]            slot_valid;
    logic [3:0]            slot_drop;
    logic [3:0][3:0]       lane_done;
    logic [3:0][3:0][7:0]  lane_mask;
    logic [3:0][7:0][7:0]  slot_node;
    logic [3:0][12:0]      slot_length;
    logic [3:0][7:0]       slot_next_header;
    logic [3:0][7:0]       slot_start;
    logic [1:0]            write_slot;
    logic [3:0]            write_this;
    logic [3:0]            slot_finished;

    // Lane progress
    logic [3:0][7:0]             taken;
    logic [3:0][CREDIT_BITS-1:0] credits;
    logic [3:0]                  send;
    logic [3:0]                  send_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
        end else if (entry_valid) begin
            write_slot <= write_slot + 2'd1;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic            slot_clk;
        logic            drop;
        logic [3:0][7:0] mask;
        logic [7:0][7:0] node;
        logic [12:0]     length;
        logic [7:0]      next_header;
        logic [7:0]      start;

        assign write_this[s]    = entry_valid && (write_slot == 2'(s));
        assign slot_finished[s] = slot_valid[s] && lane_done[0][s] && lane_done[1][s]
                               && lane_done[2][s] && lane_done[3][s];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_valid[s] <= 1'b0;
            end else if (write_this[s]) begin
                slot_valid[s] <= 1'b1;
            end else if (slot_finished[s]) begin
                slot_valid[s] <= 1'b0;
            end
        end

        mre_clock_gate u_slot_gate (
            .clk     (clk),
            .enable  (write_this[s]),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            drop        <= entry_uncorrectable;
            mask        <= entry_mask;
            node        <= entry_node;
            length      <= entry_length;
            next_header <= entry_next_header;
            start       <= entry_start;
        end

        for (genvar k = 0; k < 4; k++) begin : g_lane
            assign lane_mask[k][s] = mask[k];
        end

        assign slot_drop[s]        = drop;
        assign slot_node[s]        = node;
        assign slot_length[s]      = length;
        assign slot_next_header[s] = next_header;
        assign slot_start[s]       = start;
    end

    assign slot_free = |slot_finished;

    // Per-lane request selection, with a one-hot cursor to keep the slot
    // select shallow
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic [3:0]       slot;
        logic [4:0][7:0]  mask_any;
        logic [4:0][63:0] node_any;
        logic [4:0][28:0] field_any;
        logic [3:0]       ready_any;
        logic [7:0]       left;
        logic [7:0]       pick;
        logic [7:0][7:0]  branch_node;
        logic [8:0][7:0]  node_any_pick;
        logic [28:0]      fields;

        assign mask_any[0]  = 8'd0;
        assign node_any[0]  = 64'd0;
        assign field_any[0] = 29'd0;

        for (genvar s = 0; s < 4; s++) begin : g_select
            assign mask_any[s + 1]  = mask_any[s] | ({8{slot[s] && !slot_drop[s]}} & lane_mask[k][s]);
            assign node_any[s + 1]  = node_any[s] | ({64{slot[s]}} & slot_node[s]);
            assign field_any[s + 1] = field_any[s] | ({29{slot[s]}} & {slot_start[s], slot_length[s], slot_next_header[s]});
            assign ready_any[s]     = slot[s] && slot_valid[s] && !lane_done[k][s];
        end

        // A dropped entry gives every lane a single no-copy request.
        assign left         = mask_any[4] & ~taken[k];
        assign pick         = lowest_bit(left);
        assign send[k]      = (|ready_any) && (credits[k] != '0);
        assign send_last[k] = (left & ~pick) == 8'd0;
        assign branch_node  = node_any[4];
        assign fields       = field_any[4];

        assign node_any_pick[0] = 8'd0;

        for (genvar b = 0; b < 8; b++) begin : g_pick
            assign node_any_pick[b + 1] = node_any_pick[b] | ({8{pick[b]}} & branch_node[b]);
        end

        // A lane marks an entry done when it sends its last request; the
        // slot clears the marks of every lane when it is freed.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lane_done[k] <= 4'd0;
            end else begin
                lane_done[k] <= (lane_done[k] | ({4{send[k] && send_last[k]}} & slot)) & ~slot_finished;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot     <= 4'b0001;
                taken[k] <= 8'd0;
            end else if (send[k]) begin
                if (send_last[k]) begin
                    slot     <= {slot[2:0], slot[3]};
                    taken[k] <= 8'd0;
                end else begin
                    taken[k] <= taken[k] | pick;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credits[k] <= CREDIT_BITS'(COPIES);
            end else if (send[k] && !credit[k]) begin
                credits[k] <= credits[k] - 1'b1;
            end else if (credit[k] && !send[k]) begin
                credits[k] <= credits[k] + 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                request_valid[k] <= 1'b0;
            end else begin
                request_valid[k] <= send[k];
            end
        end

        always_ff @(posedge clk) begin
            request_node[k]        <= node_any_pick[8];
            request_start[k]       <= fields[28:21];
            request_length[k]      <= fields[20:8];
            request_next_header[k] <= fields[7:0];
            request_last[k]        <= send_last[k];
            request_nocopy[k]      <= left == 8'd0;
        end
    end

endmodule
