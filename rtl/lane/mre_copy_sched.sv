// ============================================================================
// mre_copy_sched.sv : copy request slots, lookups and beat sequencing
// ============================================================================
module mre_copy_sched #(
    parameter int COPIES = 3
) (
    input  logic              clk,
    input  logic              reset,

    // Copy requests
    input  logic              request_valid,
    input  logic [7:0]        request_node,
    input  logic [7:0]        request_start,
    input  logic [12:0]       request_length,
    input  logic [7:0]        request_next_header,
    input  logic              request_last,
    input  logic              request_nocopy,
    output logic              cq_credit,

    // Retire
    output logic              rl_valid,
    output logic [7:0]        rl_beats,

    // Segment-list lookup
    input  logic              table_busy,
    output logic              lookup_valid,
    output logic [7:0]        lookup_node,
    output logic [COPIES-1:0] lookup_slot,
    input  logic              result_valid,
    input  logic [COPIES-1:0] result_slot,
    input  logic              result_uncorrectable,
    input  logic              result_vlan,
    input  logic              result_two_carriers,

    // Payload buffer
    input  logic [7:0]        written_end,
    output logic              read_enable,
    output logic [6:0]        read_address,

    // Beat offer
    input  logic              beat_accept,
    output logic              offer_valid,
    output logic              offer_start,
    output logic [COPIES-1:0] offer_slot,
    output logic [1:0]        offer_header_beat,
    output logic              offer_header,
    output logic [15:0]       offer_header_lanes,
    output logic [15:0]       offer_previous_lanes,
    output logic [31:0]       offer_keep,
    output logic              offer_last,
    output logic [3:0]        offer_rotation,
    output logic              offer_read,
    output logic              offer_vlan,
    output logic              offer_two_carriers,
    output logic [15:0]       offer_payload_length,
    output logic [7:0]        offer_next_header,

    // Egress completion
    input  logic              copy_done
);

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------
    // Slots are used in request order. The four pointers are one-hot rings,
    // so a pointer selects slot fields without a decoder.
    logic [COPIES-1:0] slot_occupied;
    logic [COPIES-1:0] slot_started;
    logic [COPIES-1:0] slot_looked;
    logic [COPIES-1:0] slot_passed;
    logic [COPIES-1:0] slot_dropped;
    logic [COPIES-1:0] slot_nocopy;
    logic [COPIES-1:0] slot_last;
    logic [COPIES-1:0] slot_vlan;
    logic [COPIES-1:0] slot_two_carriers;
    logic [COPIES-1:0] slot_single_beat;

    logic [COPIES-1:0][7:0]  slot_node;
    logic [COPIES-1:0][7:0]  slot_start;
    logic [COPIES-1:0][12:0] slot_length;
    logic [COPIES-1:0][13:0] slot_length_routed;
    logic [COPIES-1:0][7:0]  slot_beats;
    logic [COPIES-1:0][4:0]  slot_tail;
    logic [COPIES-1:0][7:0]  slot_next_header;

    logic [COPIES-1:0] allocate_pointer;
    logic [COPIES-1:0] look_pointer;
    logic [COPIES-1:0] stream_pointer;
    logic [COPIES-1:0] release_pointer;

    function automatic logic [COPIES-1:0] next_slot(input logic [COPIES-1:0] slot);
        return {slot[COPIES-2:0], slot[COPIES-1]};
    endfunction

    function automatic logic [7:0] select_byte(input logic [COPIES-1:0][7:0] field, input logic [COPIES-1:0] slot);
        logic [7:0] result;
        result = '0;
        for (int copy = 0; copy < COPIES; copy++) begin
            result = result | (field[copy] & {8{slot[copy]}});
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup start
    // ------------------------------------------------------------------------
    // With no earlier request waiting, a new request is looked up straight
    // from the port register so that the macro samples its node one edge
    // after the request arrived. The slot it lands in is then the look slot.
    logic look_pending;
    logic look_nocopy;
    logic look_skip;
    logic look_read;
    logic bypass_read;
    logic bypass_skip;
    logic look_advance;

    assign look_pending = |(look_pointer & slot_occupied & ~slot_started);
    assign look_nocopy  = |(look_pointer & slot_nocopy);
    assign look_skip    = look_pending & look_nocopy;
    assign look_read    = look_pending & ~look_nocopy & ~table_busy;
    assign bypass_read  = ~look_pending & request_valid & ~request_nocopy & ~table_busy;
    assign bypass_skip  = ~look_pending & request_valid & request_nocopy;
    assign look_advance = look_skip | look_read | bypass_read | bypass_skip;

    assign lookup_valid = look_read | bypass_read;
    assign lookup_node  = look_pending ? select_byte(slot_node, look_pointer) : request_node;
    assign lookup_slot  = look_pointer;

    // ------------------------------------------------------------------------
    // Streaming slot
    // ------------------------------------------------------------------------
    logic        stream_occupied;
    logic        stream_looked;
    logic        stream_passed;
    logic        stream_skipped;
    logic        stream_vlan;
    logic        stream_two_carriers;
    logic        stream_last;
    logic        stream_single_beat;
    logic [7:0]  stream_start;
    logic [7:0]  stream_beats;
    logic [4:0]  stream_tail;
    logic [12:0] stream_length;
    logic [13:0] stream_length_routed;
    logic [7:0]  stream_next_header;

    assign stream_occupied     = |(stream_pointer & slot_occupied);
    assign stream_looked       = |(stream_pointer & slot_looked);
    assign stream_passed       = |(stream_pointer & slot_passed);
    assign stream_skipped      = |(stream_pointer & (slot_nocopy | slot_dropped));
    assign stream_vlan         = |(stream_pointer & slot_vlan);
    assign stream_two_carriers = |(stream_pointer & slot_two_carriers);
    assign stream_last         = |(stream_pointer & slot_last);
    assign stream_single_beat  = |(stream_pointer & slot_single_beat);
    assign stream_start        = select_byte(slot_start, stream_pointer);
    assign stream_beats        = select_byte(slot_beats, stream_pointer);
    assign stream_next_header  = select_byte(slot_next_header, stream_pointer);

    always_comb begin
        stream_tail          = '0;
        stream_length        = '0;
        stream_length_routed = '0;
        for (int copy = 0; copy < COPIES; copy++) begin
            stream_tail          = stream_tail          | (slot_tail[copy]          & {5{stream_pointer[copy]}});
            stream_length        = stream_length        | (slot_length[copy]        & {13{stream_pointer[copy]}});
            stream_length_routed = stream_length_routed | (slot_length_routed[copy] & {14{stream_pointer[copy]}});
        end
    end

    // ------------------------------------------------------------------------
    // Copy shape
    // ------------------------------------------------------------------------
    // The shape is registered with beat 0, which is header only, and the lane
    // and keep masks are formed from those registers for the later beats.
    logic [1:0]  header_beats;
    logic [3:0]  rotation;
    logic [4:0]  tail;
    logic [5:0]  tail_sum;
    logic [15:0] boundary_lanes;
    logic [31:0] last_keep;
    logic        extra_beat;
    logic [1:0]  start_header_beats;
    logic [3:0]  start_rotation;

    // header of 54, 58, 94 or 98 bytes
    always_comb begin
        case ({stream_two_carriers, stream_vlan})
            2'b00:   begin start_header_beats = 2'd1; start_rotation = 4'd11; end
            2'b01:   begin start_header_beats = 2'd1; start_rotation = 4'd13; end
            2'b10:   begin start_header_beats = 2'd2; start_rotation = 4'd15; end
            default: begin start_header_beats = 2'd3; start_rotation = 4'd1;  end
        endcase
    end

    // last byte of the copy within its beat
    assign tail_sum       = {1'b0, rotation, 1'b0} + {1'b0, tail};
    assign extra_beat     = tail_sum[5];
    assign boundary_lanes = ~(16'hFFFF << rotation);
    assign last_keep      = ~(32'hFFFF_FFFE << tail_sum[4:0]);

    // ------------------------------------------------------------------------
    // Beat sequencing
    // ------------------------------------------------------------------------
    logic       in_copy;
    logic       payload_phase;
    logic [1:0] header_beat;
    logic [7:0] reads_left;
    logic       reads_none;
    logic       reads_final;
    logic [7:0] read_position;

    logic       stream_skip;
    logic       start_offer;
    logic       header_phase;
    logic       boundary_phase;
    logic       read_needed;
    logic       read_available;
    logic       transfer;
    logic       copy_end;

    assign stream_skip    = ~in_copy & stream_occupied & stream_looked & ~stream_passed & stream_skipped;
    assign start_offer    = ~in_copy & stream_occupied & stream_looked & ~stream_passed & ~stream_skipped;
    assign header_phase   = in_copy & ~payload_phase & (header_beat != header_beats);
    assign boundary_phase = in_copy & ~payload_phase & (header_beat == header_beats);

    // Reads follow the writes one beat at a time from a written first beat,
    // so a beat is unwritten exactly when it is at the written end.
    assign read_available = written_end != read_position;
    assign read_needed    = boundary_phase | (payload_phase & ~reads_none);

    assign offer_valid          = start_offer | header_phase
                                | (in_copy & ~header_phase & (~read_needed | read_available));
    assign offer_start          = start_offer;
    assign offer_slot           = stream_pointer;
    assign offer_header_beat    = start_offer ? 2'd0 : header_beat;
    assign offer_header         = start_offer | header_phase | boundary_phase;
    assign offer_header_lanes   = (start_offer | header_phase) ? 16'hFFFF
                                : boundary_phase ? boundary_lanes : 16'h0000;
    assign offer_previous_lanes = payload_phase ? boundary_lanes : 16'h0000;
    assign offer_last           = in_copy & ~header_phase
                                & (read_needed ? (reads_final & ~extra_beat) : 1'b1);
    assign offer_keep           = offer_last ? last_keep : 32'hFFFF_FFFF;
    assign offer_rotation       = rotation;
    assign offer_read           = read_needed;

    // header fields of the streaming slot
    assign offer_vlan           = stream_vlan;
    assign offer_two_carriers   = stream_two_carriers;
    assign offer_payload_length = stream_two_carriers ? {2'b00, stream_length_routed}
                                                      : {3'b000, stream_length};
    assign offer_next_header    = stream_next_header;

    assign transfer     = offer_valid & beat_accept;
    assign copy_end     = transfer & offer_last;
    assign read_enable  = transfer & read_needed;
    assign read_address = read_position[6:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            in_copy       <= 1'b0;
            payload_phase <= 1'b0;
            header_beat   <= 2'd0;
        end
        else if (transfer) begin
            if (start_offer) begin
                in_copy       <= 1'b1;
                payload_phase <= 1'b0;
                header_beat   <= 2'd1;
            end
            else begin
                if (header_phase) begin
                    header_beat <= header_beat + 2'd1;
                end
                if (boundary_phase) begin
                    payload_phase <= 1'b1;
                end
                if (offer_last) begin
                    in_copy <= 1'b0;
                end
            end
        end
    end

    // copy shape and read position
    always_ff @(posedge clk) begin
        if (transfer) begin
            if (start_offer) begin
                header_beats  <= start_header_beats;
                rotation      <= start_rotation;
                tail          <= stream_tail;
                reads_left    <= stream_beats;
                reads_none    <= 1'b0;
                reads_final   <= stream_single_beat;
                read_position <= stream_start;
            end
            else if (read_needed) begin
                reads_left    <= reads_left - 8'd1;
                reads_none    <= reads_final;
                reads_final   <= reads_left == 8'd2;
                read_position <= read_position + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Release and credit
    // ------------------------------------------------------------------------
    // Copies finish at the egress port in stream order, so the count of
    // finished copies is matched against slots in release order.
    logic [2:0] done_count;
    logic       release_ready;
    logic       release_skipped;
    logic       release_copy;
    logic       release_slot;

    assign release_ready   = |(release_pointer & slot_occupied & slot_passed);
    assign release_skipped = |(release_pointer & (slot_nocopy | slot_dropped));
    assign release_slot    = release_ready & (release_skipped | (done_count != 3'd0) | copy_done);
    assign release_copy    = release_slot & ~release_skipped;

    always_ff @(posedge clk) begin
        if (reset) begin
            done_count <= 3'd0;
            cq_credit  <= 1'b0;
        end
        else begin
            done_count <= done_count + {2'b00, copy_done} - {2'b00, release_copy};
            cq_credit  <= release_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Retire
    // ------------------------------------------------------------------------
    logic retire;

    assign retire = (stream_skip | copy_end) & stream_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            rl_valid <= 1'b0;
            rl_beats <= 8'd0;
        end
        else begin
            rl_valid <= retire;
            if (retire) begin
                rl_beats <= stream_beats;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot flags and pointers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_occupied    <= '0;
            slot_started     <= '0;
            slot_looked      <= '0;
            slot_passed      <= '0;
            slot_dropped     <= '0;
            allocate_pointer <= COPIES'(1);
            look_pointer     <= COPIES'(1);
            stream_pointer   <= COPIES'(1);
            release_pointer  <= COPIES'(1);
        end
        else begin
            for (int copy = 0; copy < COPIES; copy++) begin
                // allocate
                if (request_valid && allocate_pointer[copy]) begin
                    slot_occupied[copy] <= 1'b1;
                    slot_started[copy]  <= bypass_read | bypass_skip;
                    slot_looked[copy]   <= bypass_skip;
                    slot_passed[copy]   <= 1'b0;
                    slot_dropped[copy]  <= 1'b0;
                end

                // look up
                if ((look_skip || look_read) && look_pointer[copy]) begin
                    slot_started[copy] <= 1'b1;
                end
                if (look_skip && look_pointer[copy]) begin
                    slot_looked[copy] <= 1'b1;
                end

                // lookup result
                if (result_valid && result_slot[copy]) begin
                    slot_looked[copy]  <= 1'b1;
                    slot_dropped[copy] <= result_uncorrectable;
                end

                // stream
                if ((stream_skip || copy_end) && stream_pointer[copy]) begin
                    slot_passed[copy] <= 1'b1;
                end

                // release
                if (release_slot && release_pointer[copy]) begin
                    slot_occupied[copy] <= 1'b0;
                end
            end

            if (request_valid) begin
                allocate_pointer <= next_slot(allocate_pointer);
            end
            if (look_advance) begin
                look_pointer <= next_slot(look_pointer);
            end
            if (stream_skip || copy_end) begin
                stream_pointer <= next_slot(stream_pointer);
            end
            if (release_slot) begin
                release_pointer <= next_slot(release_pointer);
            end
        end
    end

    // request fields
    always_ff @(posedge clk) begin
        for (int copy = 0; copy < COPIES; copy++) begin
            if (request_valid && allocate_pointer[copy]) begin
                slot_node[copy]          <= request_node;
                slot_start[copy]         <= request_start;
                slot_length[copy]        <= request_length;
                slot_length_routed[copy] <= {1'b0, request_length} + 14'd40;
                slot_beats[copy]         <= 8'((request_length + 13'd31) >> 5);
                slot_single_beat[copy]   <= request_length <= 13'd32;
                slot_tail[copy]          <= 5'(request_length - 13'd1);
                slot_next_header[copy]   <= request_next_header;
                slot_nocopy[copy]        <= request_nocopy;
                slot_last[copy]          <= request_last;
            end
            if (result_valid && result_slot[copy]) begin
                slot_vlan[copy]         <= result_vlan;
                slot_two_carriers[copy] <= result_two_carriers;
            end
        end
    end

endmodule
