// ============================================================================
// mre_header.sv : copy header builder and header beat register
// ============================================================================
module mre_header #(
    parameter int COPIES = 3
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Lookup result
    input  logic                 result_valid,
    input  logic [COPIES-1:0]    result_slot,
    input  logic [47:0]          result_next_hop_mac,
    input  logic [15:0]          result_vlan_tci,
    input  logic [127:0]         result_carrier0,
    input  logic [127:0]         result_carrier1,

    // Source registers
    input  logic [47:0]          source_mac,
    input  logic [127:0]         source_ip,
    input  logic [7:0]           hop_limit,
    input  logic [7:0]           traffic_class,

    // Beat offer
    output logic                 beat_accept,
    input  logic                 offer_valid,
    input  logic                 offer_start,
    input  logic [COPIES-1:0]    offer_slot,
    input  logic [1:0]           offer_header_beat,
    input  logic                 offer_header,
    input  logic [15:0]          offer_header_lanes,
    input  logic [15:0]          offer_previous_lanes,
    input  logic [31:0]          offer_keep,
    input  logic                 offer_last,
    input  logic [3:0]           offer_rotation,
    input  logic                 offer_read,
    input  logic                 offer_vlan,
    input  logic                 offer_two_carriers,
    input  logic [15:0]          offer_payload_length,
    input  logic [7:0]           offer_next_header,

    // Header beat register
    input  logic                 skid_valid,
    output logic                 beat_valid,
    output logic [255:0]         beat_header,
    output logic [15:0]          beat_header_lanes,
    output logic [15:0]          beat_previous_lanes,
    output logic [31:0]          beat_keep,
    output logic                 beat_last,
    output logic [3:0]           beat_rotation,
    output logic                 beat_read
);

    // ------------------------------------------------------------------------
    // Per-copy header registers
    // ------------------------------------------------------------------------
    logic [COPIES-1:0][319:0] slot_fields;

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_slot
        logic         slot_clock;
        logic [319:0] fields;

        mre_clock_gate u_gate (
            .clk     (clk),
            .enable  (result_valid & result_slot[copy]),
            .scan_en (scan_en),
            .gclk    (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            fields <= {result_carrier1, result_carrier0, result_vlan_tci, result_next_hop_mac};
        end

        assign slot_fields[copy] = fields;
    end

    // ------------------------------------------------------------------------
    // Source address sample
    // ------------------------------------------------------------------------
    // Beat 0 takes the source registers as they stand. The source address
    // bytes that fall into beat 1 (bytes 6 to 15) are kept from the same
    // cycle, so a commit during the copy does not reach it.
    logic        sample_clock;
    logic [79:0] sampled_ip;
    logic        beat_transfer;

    assign beat_accept   = ~beat_valid | ~skid_valid;
    assign beat_transfer = offer_valid & beat_accept;

    mre_clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (beat_transfer & offer_start),
        .scan_en (scan_en),
        .gclk    (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
        sampled_ip <= source_ip[79:0];
    end

    // ------------------------------------------------------------------------
    // Header in wire order
    // ------------------------------------------------------------------------
    logic [319:0]  selected_fields;
    logic [47:0]   next_hop_mac;
    logic [15:0]   vlan_tci;
    logic [127:0]  carrier0;
    logic [127:0]  carrier1;
    logic [79:0]   ip_low;
    logic [7:0]    ipv6_next_header;
    logic [655:0]  network_wire;
    logic [751:0]  plain_wire;
    logic [783:0]  tagged_wire;
    logic [1023:0] plain_bytes;
    logic [1023:0] tagged_bytes;
    logic [1023:0] header_bytes;
    logic [255:0]  header_beat;

    // streaming slot
    always_comb begin
        selected_fields = '0;
        for (int copy = 0; copy < COPIES; copy++) begin
            selected_fields = selected_fields | (slot_fields[copy] & {320{offer_slot[copy]}});
        end
    end

    assign {carrier1, carrier0, vlan_tci, next_hop_mac} = selected_fields;
    assign ip_low           = offer_start ? source_ip[79:0] : sampled_ip;
    assign ipv6_next_header = offer_two_carriers ? 8'd43 : offer_next_header;

    // IPv6 header and routing header
    assign network_wire = {
        16'h86DD,
        4'h6, traffic_class, 4'h0,
        16'h0000,
        offer_payload_length,
        ipv6_next_header,
        hop_limit,
        source_ip[127:80], ip_low,
        carrier0,
        offer_next_header,
        8'd4,
        8'd4,
        8'd1,
        8'd1,
        8'd0,
        16'h0000,
        carrier1,
        carrier0
    };

    assign plain_wire  = {next_hop_mac, source_mac, network_wire};
    assign tagged_wire = {next_hop_mac, source_mac, 16'h8100, vlan_tci, network_wire};

    // byte 0 of the wire goes to tdata[7:0]
    for (genvar index = 0; index < 128; index++) begin : g_byte
        if (index < 94) begin : g_plain
            assign plain_bytes[8*index +: 8] = plain_wire[8*(93-index) +: 8];
        end
        else begin : g_plain_pad
            assign plain_bytes[8*index +: 8] = 8'h00;
        end
        if (index < 98) begin : g_tagged
            assign tagged_bytes[8*index +: 8] = tagged_wire[8*(97-index) +: 8];
        end
        else begin : g_tagged_pad
            assign tagged_bytes[8*index +: 8] = 8'h00;
        end
    end

    assign header_bytes = offer_vlan ? tagged_bytes : plain_bytes;
    assign header_beat  = header_bytes[256*offer_header_beat +: 256];

    // ------------------------------------------------------------------------
    // Header beat register
    // ------------------------------------------------------------------------
    logic header_clock;

    mre_clock_gate u_header_gate (
        .clk     (clk),
        .enable  (beat_transfer & offer_header),
        .scan_en (scan_en),
        .gclk    (header_clock)
    );

    always_ff @(posedge header_clock) begin
        beat_header <= header_beat;
    end

    // Keep and last are reset because the idle egress register copies them.
    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_keep  <= '0;
            beat_last  <= 1'b0;
        end
        else begin
            if (beat_accept) begin
                beat_valid <= offer_valid;
            end
            if (beat_transfer) begin
                beat_keep <= offer_keep;
                beat_last <= offer_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_transfer) begin
            beat_header_lanes   <= offer_header_lanes;
            beat_previous_lanes <= offer_previous_lanes;
            beat_rotation       <= offer_rotation;
            beat_read           <= offer_read;
        end
    end

endmodule
