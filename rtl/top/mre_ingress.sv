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

    // One-hot framing state
    logic            head;
    logic            data;
    logic            fill;
    logic            discard;
    logic            ready;
    logic            first;
    logic [7:0]      beats_left;
    logic [7:0]      written;
    logic [7:0]      position;
    logic [3:0][7:0] free;
    logic [2:0]      slots_used;
    logic            reserve;
    logic [7:0]      reserve_beats;

    // Port registers
    // Only tready, the first-beat flag and the beat write see tvalid and
    // tlast through a gate. Everything else works from these copies and from
    // beat_valid, one cycle behind the port, to keep the port paths at one
    // or two gates.
    logic        accept;
    logic        offered;
    logic        ended;
    logic [29:0] sideband;

    assign accept        = s_axis_tvalid && ready && run;
    assign s_axis_tready = ready && run;

    // The sideband is sampled only while tready is low. A first beat that
    // follows a last beat without a gap is therefore first sampled at the
    // edge after tready fell, when the source already holds it.
    always_ff @(posedge clk) begin
        if (!ready) begin
            sideband <= s_axis_tuser;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offered <= 1'b0;
            ended   <= 1'b0;
        end else begin
            offered <= s_axis_tvalid && !ready;
            ended   <= accept && s_axis_tlast;
        end
    end

    // Sideband of the waiting first beat
    logic [12:0] length;
    logic [7:0]  length_whole;
    logic        length_partial;
    logic        length_valid;
    logic [8:0]  length_beats;
    logic [3:0]  fits;

    assign length         = sideband[21:9];
    assign length_whole   = length[12:5];
    assign length_partial = |length[4:0];
    assign length_valid   = (|length) && !(length[12] && (|length[11:0]));
    assign length_beats   = {1'b0, length_whole} + {8'd0, length_partial};

    for (genvar k = 0; k < 4; k++) begin : g_fit
        assign fits[k] = length_beats <= {1'b0, free[k]};
    end

    // Admission decision
    logic open;
    logic admit;
    logic reject;

    assign open   = head && enable && offered;
    assign admit  = open && (slots_used != 3'd4) && length_valid && (&fits);
    assign reject = open && !length_valid;

    // Beat count and write position
    // Both registers lag the beat write by a cycle, and beat_valid brings
    // them up to date, so that tvalid does not reach their adders.
    logic [7:0] left;
    logic       remaining;
    logic       final_beat;
    logic       write_beat;

    assign left       = beats_left - {7'd0, beat_valid};
    assign position   = written + {7'd0, beat_valid};
    assign remaining  = left != 8'd0;
    assign final_beat = left == 8'd1;
    assign write_beat = (data && remaining && accept) || fill;

    // Packet framing
    // The state moves a cycle after the beat that decides it. A beat past the
    // stated length can be accepted in that cycle, so the write also needs
    // beats remaining.
    logic data_end;
    logic data_long;
    logic data_short;
    logic discard_end;
    logic fill_end;

    assign data_end    = data && ended && !remaining;
    assign data_long   = data && !ended && !remaining;
    assign data_short  = data && ended && remaining;
    assign discard_end = discard && ended;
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
            data    <= admit || (data && !ended && remaining);
            fill    <= data_short || (fill && !fill_end);
            discard <= reject || data_long || (discard && !discard_end);
            ready   <= admit || reject || (ready && !(accept && s_axis_tlast));
            first   <= admit || (first && !accept);
        end
    end

    // Loaded while the first beat waits, whatever the decision
    always_ff @(posedge clk) begin
        beats_left <= head ? length_beats[7:0] : left;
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
            written    <= 8'd0;
        end else begin
            beat_valid <= write_beat;
            written    <= position;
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
            lookup_valid <= first && accept;
        end
    end

    always_ff @(posedge clk) begin
        if (first) begin
            lookup_index       <= sideband[8:0];
            lookup_length      <= length;
            lookup_next_header <= sideband[29:22];
            lookup_start       <= position;
        end
    end

    // Payload-buffer space per lane, reserved a cycle after the decision
    always_ff @(posedge clk) begin
        reserve_beats <= length_beats[7:0];
    end

    for (genvar k = 0; k < 4; k++) begin : g_free
        logic [7:0] returned;
        logic [7:0] taken;

        assign returned = retire_valid[k] ? retire_beats[k] : 8'd0;
        assign taken    = reserve ? reserve_beats : 8'd0;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                free[k] <= 8'd128;
            end else begin
                free[k] <= free[k] + returned - taken;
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
