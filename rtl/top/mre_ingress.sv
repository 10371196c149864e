// ============================================================================
// mre_ingress.sv : ingress admission, length check and beat write
// ============================================================================
module mre_ingress (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Ingress port
    input  logic [255:0]    s_axis_tdata,
    input  logic            s_axis_tlast,
    input  logic [29:0]     s_axis_tuser,
    input  logic            s_axis_tvalid,
    output logic            s_axis_tready,
    input  logic            run,

    // Space and queue slots
    input  logic            enable,
    input  logic [3:0]      retire_valid,
    input  logic [3:0][7:0] retire_beats,
    input  logic            slot_free,

    // Payload beat
    output logic            beat_valid,
    output logic [7:0]      beat_position,
    output logic [255:0]    beat_data,

    // Lookup request
    output logic            lookup_valid,
    output logic [8:0]      lookup_index,
    output logic [12:0]     lookup_length,
    output logic [7:0]      lookup_next_header,
    output logic [7:0]      lookup_start,

    // Events
    output logic            packet_in,
    output logic            length_error
);

    // Thermometer: bit v is set for every v below the value
    function automatic logic [15:0] below(input logic [3:0] value);
        logic [15:0] result;
        for (int v = 0; v < 16; v++) begin
            result[v] = 4'(v) < value;
        end
        return result;
    endfunction

    // One-hot framing state
    logic            head;
    logic            data;
    logic            fill;
    logic            discard;
    logic            ready;
    logic            first;
    logic [7:0]      whole_left;
    logic            partial_left;
    logic [7:0]      position;
    logic [3:0][7:0] free;
    logic [2:0]      slots_used;
    logic            reserve;
    logic [7:0]      reserve_whole;
    logic            reserve_partial;

    // Sideband of the waiting first beat
    logic [12:0] length;
    logic [7:0]  length_whole;
    logic        length_partial;
    logic        length_valid;
    logic [3:0]  fits;

    assign length         = s_axis_tuser[21:9];
    assign length_whole   = length[12:5];
    assign length_partial = |length[4:0];
    assign length_valid   = (|length) && !(length[12] && (|length[11:0]));

    // Whole beats plus a partial one against the free beats. The free space
    // is also kept as thermometers of its two nibbles, so that the late
    // sideband selects a result instead of running a carry chain.
    logic [3:0][15:0] high_below;
    logic [3:0][15:0] high_equal;
    logic [3:0][15:0] low_below;
    logic [3:0][15:0] low_within;

    for (genvar k = 0; k < 4; k++) begin : g_fit
        logic low_fits;

        assign low_fits = length_partial ? low_below[k][length_whole[3:0]] : low_within[k][length_whole[3:0]];
        assign fits[k]  = high_below[k][length_whole[7:4]] || (high_equal[k][length_whole[7:4]] && low_fits);
    end

    // Admission decision
    // The sideband arrives late in the cycle, so everything that comes from
    // registers is gathered first, and the decision enters the next-state
    // terms last.
    logic open;
    logic admit;
    logic reject;
    logic accept;
    logic final_beat;
    logic write_beat;

    assign open       = head && enable;
    assign admit      = open && (slots_used != 3'd4) && s_axis_tvalid && length_valid && (&fits);
    assign reject     = open && s_axis_tvalid && !length_valid;
    assign accept     = s_axis_tvalid && ready && run;
    assign write_beat = (data && accept) || fill;

    // Beats left are kept as whole beats plus a partial one, so that the
    // sideband needs no adder on its way in.
    assign final_beat = partial_left ? (whole_left == 8'd0) : (whole_left == 8'd1);

    assign s_axis_tready = ready && run;

    // Packet framing
    logic data_end;
    logic data_long;
    logic data_short;
    logic discard_end;
    logic fill_end;

    assign data_end    = data && accept && final_beat && s_axis_tlast;
    assign data_long   = data && accept && final_beat && !s_axis_tlast;
    assign data_short  = data && accept && !final_beat && s_axis_tlast;
    assign discard_end = discard && accept && s_axis_tlast;
    assign fill_end    = fill && final_beat;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head    <= 1'b1;
            data    <= 1'b0;
            fill    <= 1'b0;
            discard <= 1'b0;
            ready   <= 1'b0;
            first   <= 1'b0;
        end else begin
            head    <= (head && !admit && !reject) || data_end || discard_end || fill_end;
            data    <= admit || (data && !data_end && !data_long && !data_short);
            fill    <= data_short || (fill && !fill_end);
            discard <= reject || data_long || (discard && !discard_end);
            ready   <= admit || reject || (ready && !data_end && !data_short && !discard_end);
            first   <= admit || (first && !accept);
        end
    end

    // Loaded while the first beat waits, whatever the decision
    always_ff @(posedge clk) begin
        if (head) begin
            whole_left   <= length_whole;
            partial_left <= length_partial;
        end else if (write_beat) begin
            if (whole_left != 8'd0) begin
                whole_left <= whole_left - 8'd1;
            end else begin
                partial_left <= 1'b0;
            end
        end
    end

    // Events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserve      <= 1'b0;
            length_error <= 1'b0;
        end else begin
            reserve      <= admit;
            length_error <= reject || data_long || data_short;
        end
    end

    assign packet_in = reserve;

    // Beat write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            position   <= 8'd0;
        end else begin
            beat_valid <= write_beat;
            if (write_beat) begin
                position <= position + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        beat_position <= position;
    end

    logic data_clk;

    mre_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (write_beat),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    // Zero beats pad a short packet to its stated length.
    always_ff @(posedge data_clk) begin
        beat_data <= fill ? 256'd0 : s_axis_tdata;
    end

    // Lookup request with the first beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= data && first && accept;
        end
    end

    always_ff @(posedge clk) begin
        if (first) begin
            lookup_index       <= s_axis_tuser[8:0];
            lookup_length      <= length;
            lookup_next_header <= s_axis_tuser[29:22];
            lookup_start       <= position;
        end
    end

    // Payload-buffer space per lane, reserved a cycle after the decision
    always_ff @(posedge clk) begin
        reserve_whole   <= length_whole;
        reserve_partial <= length_partial;
    end

    for (genvar k = 0; k < 4; k++) begin : g_free
        logic [7:0] returned;
        logic [7:0] taken;
        logic       taken_partial;
        logic [7:0] free_next;

        assign returned      = retire_valid[k] ? retire_beats[k] : 8'd0;
        assign taken         = reserve ? reserve_whole : 8'd0;
        assign taken_partial = reserve && reserve_partial;
        assign free_next     = free[k] + returned - taken - {7'd0, taken_partial};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                free[k]       <= 8'd128;
                high_below[k] <= below(4'd8);
                high_equal[k] <= 16'h0100;
                low_below[k]  <= 16'h0000;
                low_within[k] <= 16'h0001;
            end else begin
                free[k]       <= free_next;
                high_below[k] <= below(free_next[7:4]);
                high_equal[k] <= 16'd1 << free_next[7:4];
                low_below[k]  <= below(free_next[3:0]);
                low_within[k] <= below(free_next[3:0]) | (16'd1 << free_next[3:0]);
            end
        end
    end

    // Dispatch-queue slots, counted a cycle after the decision
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slots_used <= 3'd0;
        end else if (reserve && !slot_free) begin
            slots_used <= slots_used + 3'd1;
        end else if (slot_free && !reserve) begin
            slots_used <= slots_used - 3'd1;
        end
    end

endmodule
