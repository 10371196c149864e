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

    // ========================================================================
    // Reset
    // ========================================================================
    // rst_n is registered at the port and again inside the lane, whose
    // register drives every reset. The lane leaves reset two edges after
    // rst_n rises at the port.
    logic reset_pin_n;
    logic reset;

    always_ff @(posedge clk) begin
        reset_pin_n <= rst_n;
        reset       <= ~reset_pin_n;
    end

    // ========================================================================
    // Port registers
    // ========================================================================
    logic         broadcast_valid;
    logic [7:0]   broadcast_position;
    logic [255:0] broadcast_data;

    logic         request_valid;
    logic [7:0]   request_node;
    logic [7:0]   request_start;
    logic [12:0]  request_length;
    logic [7:0]   request_next_header;
    logic         request_last;
    logic         request_nocopy;

    logic         access_valid;
    logic [1:0]   access_op;
    logic         access_source;
    logic [7:0]   access_node;
    logic [2:0]   access_word;
    logic [63:0]  access_wdata;

    always_ff @(posedge clk) begin
        if (reset) begin
            broadcast_valid <= 1'b0;
            request_valid   <= 1'b0;
            access_valid    <= 1'b0;
        end
        else begin
            broadcast_valid <= bc_valid;
            request_valid   <= cq_valid;
            access_valid    <= ta_req;
        end
    end

    always_ff @(posedge clk) begin
        broadcast_position  <= bc_addr;
        broadcast_data      <= bc_data;
        request_node        <= cq_node;
        request_start       <= cq_start;
        request_length      <= cq_len;
        request_next_header <= cq_nh;
        request_last        <= cq_last;
        request_nocopy      <= cq_nocopy;
        access_op           <= ta_op;
        access_source       <= ta_source;
        access_node         <= ta_node;
        access_word         <= ta_word;
        access_wdata        <= ta_wdata;
    end

    // ========================================================================
    // Payload buffer
    // ========================================================================
    logic         read_enable;
    logic [6:0]   read_address;
    logic [255:0] payload;
    logic [7:0]   written_end;

    mre_payload_buffer u_buffer (
        .clk            (clk),
        .reset          (reset),
        .write_valid    (broadcast_valid),
        .write_position (broadcast_position),
        .write_data     (broadcast_data),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (payload),
        .written_end    (written_end)
    );

    // ========================================================================
    // Source registers
    // ========================================================================
    logic [2:0]   source_word;
    logic [63:0]  source_data;
    logic [47:0]  source_mac;
    logic [127:0] source_ip;
    logic [7:0]   hop_limit;
    logic [7:0]   traffic_class;

    mre_lane_source u_source (
        .clk           (clk),
        .reset         (reset),
        .access_valid  (access_valid & access_source),
        .access_op     (access_op),
        .access_word   (access_word),
        .access_wdata  (access_wdata),
        .read_word     (source_word),
        .read_data     (source_data),
        .source_mac    (source_mac),
        .source_ip     (source_ip),
        .hop_limit     (hop_limit),
        .traffic_class (traffic_class)
    );

    // ========================================================================
    // Segment-list table
    // ========================================================================
    logic                 table_busy;
    logic                 lookup_valid;
    logic [7:0]           lookup_node;
    logic [COPIES-1:0]    lookup_slot;
    logic                 result_valid;
    logic [COPIES-1:0]    result_slot;
    logic                 result_uncorrectable;
    logic                 result_vlan;
    logic                 result_two_carriers;
    logic [47:0]          result_next_hop_mac;
    logic [15:0]          result_vlan_tci;
    logic [127:0]         result_carrier0;
    logic [127:0]         result_carrier1;

    mre_seg_table #(
        .COPIES (COPIES)
    ) u_table (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .access_valid         (access_valid),
        .access_op            (access_op),
        .access_source        (access_source),
        .access_node          (access_node),
        .access_word          (access_word),
        .access_wdata         (access_wdata),
        .table_busy           (table_busy),
        .source_word          (source_word),
        .source_data          (source_data),
        .ta_ack               (ta_ack),
        .ta_rdata             (ta_rdata),
        .ta_rstat             (ta_rstat),
        .lookup_valid         (lookup_valid),
        .lookup_node          (lookup_node),
        .lookup_slot          (lookup_slot),
        .result_valid         (result_valid),
        .result_slot          (result_slot),
        .result_uncorrectable (result_uncorrectable),
        .result_vlan          (result_vlan),
        .result_two_carriers  (result_two_carriers),
        .result_next_hop_mac  (result_next_hop_mac),
        .result_vlan_tci      (result_vlan_tci),
        .result_carrier0      (result_carrier0),
        .result_carrier1      (result_carrier1),
        .ev_corr              (ev_corr),
        .ev_uncorr            (ev_uncorr)
    );

    // ========================================================================
    // Copy scheduler
    // ========================================================================
    logic                 beat_accept;
    logic                 offer_valid;
    logic                 offer_start;
    logic [COPIES-1:0]    offer_slot;
    logic [1:0]           offer_header_beat;
    logic                 offer_header;
    logic [15:0]          offer_header_lanes;
    logic [15:0]          offer_previous_lanes;
    logic [31:0]          offer_keep;
    logic                 offer_last;
    logic [3:0]           offer_rotation;
    logic                 offer_read;
    logic                 offer_vlan;
    logic                 offer_two_carriers;
    logic [15:0]          offer_payload_length;
    logic [7:0]           offer_next_header;
    logic                 copy_done;

    mre_copy_sched #(
        .COPIES (COPIES)
    ) u_scheduler (
        .clk                  (clk),
        .reset                (reset),
        .request_valid        (request_valid),
        .request_node         (request_node),
        .request_start        (request_start),
        .request_length       (request_length),
        .request_next_header  (request_next_header),
        .request_last         (request_last),
        .request_nocopy       (request_nocopy),
        .cq_credit            (cq_credit),
        .rl_valid             (rl_valid),
        .rl_beats             (rl_beats),
        .table_busy           (table_busy),
        .lookup_valid         (lookup_valid),
        .lookup_node          (lookup_node),
        .lookup_slot          (lookup_slot),
        .result_valid         (result_valid),
        .result_slot          (result_slot),
        .result_uncorrectable (result_uncorrectable),
        .result_vlan          (result_vlan),
        .result_two_carriers  (result_two_carriers),
        .written_end          (written_end),
        .read_enable          (read_enable),
        .read_address         (read_address),
        .beat_accept          (beat_accept),
        .offer_valid          (offer_valid),
        .offer_start          (offer_start),
        .offer_slot           (offer_slot),
        .offer_header_beat    (offer_header_beat),
        .offer_header         (offer_header),
        .offer_header_lanes   (offer_header_lanes),
        .offer_previous_lanes (offer_previous_lanes),
        .offer_keep           (offer_keep),
        .offer_last           (offer_last),
        .offer_rotation       (offer_rotation),
        .offer_read           (offer_read),
        .offer_vlan           (offer_vlan),
        .offer_two_carriers   (offer_two_carriers),
        .offer_payload_length (offer_payload_length),
        .offer_next_header    (offer_next_header),
        .copy_done            (copy_done)
    );

    // ========================================================================
    // Header builder
    // ========================================================================
    logic         skid_valid;
    logic         beat_valid;
    logic [255:0] beat_header;
    logic [15:0]  beat_header_lanes;
    logic [15:0]  beat_previous_lanes;
    logic [31:0]  beat_keep;
    logic         beat_last;
    logic [3:0]   beat_rotation;
    logic         beat_read;

    mre_header #(
        .COPIES (COPIES)
    ) u_header (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .result_valid         (result_valid),
        .result_slot          (result_slot),
        .result_next_hop_mac  (result_next_hop_mac),
        .result_vlan_tci      (result_vlan_tci),
        .result_carrier0      (result_carrier0),
        .result_carrier1      (result_carrier1),
        .source_mac           (source_mac),
        .source_ip            (source_ip),
        .hop_limit            (hop_limit),
        .traffic_class        (traffic_class),
        .beat_accept          (beat_accept),
        .offer_valid          (offer_valid),
        .offer_start          (offer_start),
        .offer_slot           (offer_slot),
        .offer_header_beat    (offer_header_beat),
        .offer_header         (offer_header),
        .offer_header_lanes   (offer_header_lanes),
        .offer_previous_lanes (offer_previous_lanes),
        .offer_keep           (offer_keep),
        .offer_last           (offer_last),
        .offer_rotation       (offer_rotation),
        .offer_read           (offer_read),
        .offer_vlan           (offer_vlan),
        .offer_two_carriers   (offer_two_carriers),
        .offer_payload_length (offer_payload_length),
        .offer_next_header    (offer_next_header),
        .skid_valid           (skid_valid),
        .beat_valid           (beat_valid),
        .beat_header          (beat_header),
        .beat_header_lanes    (beat_header_lanes),
        .beat_previous_lanes  (beat_previous_lanes),
        .beat_keep            (beat_keep),
        .beat_last            (beat_last),
        .beat_rotation        (beat_rotation),
        .beat_read            (beat_read)
    );

    // ========================================================================
    // Rotator and egress
    // ========================================================================
    mre_rotator u_rotator (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .beat_valid          (beat_valid),
        .beat_header         (beat_header),
        .beat_header_lanes   (beat_header_lanes),
        .beat_previous_lanes (beat_previous_lanes),
        .beat_keep           (beat_keep),
        .beat_last           (beat_last),
        .beat_rotation       (beat_rotation),
        .beat_read           (beat_read),
        .skid_valid          (skid_valid),
        .payload             (payload),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tkeep        (m_axis_tkeep),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready),
        .copy_done           (copy_done),
        .ev_copy             (ev_copy)
    );

    // ========================================================================
    // Scan
    // ========================================================================
    // Chains are stitched after synthesis, so scan_in and test_mode have no
    // load here.
    assign scan_out = '0;

endmodule
