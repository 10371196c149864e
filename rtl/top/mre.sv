// ============================================================================
// mre.sv : multicast replication engine top level
// ============================================================================
// s_axis_tkeep, s_axis_tuser[31:30] and scan_in[9:8] have no load in the RTL.
/* verilator lint_off UNUSEDSIGNAL */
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
/* verilator lint_on UNUSEDSIGNAL */

    // Copies in flight per lane; must equal the default of mre_lane.
    localparam int COPIES = 3;

    // ========================================================================
    // Resets
    // ========================================================================
    logic core_rst_n;
    logic lane_rst_n;
    logic apb_rst_n;
    logic core_run;
    logic apb_run;

    mre_resets u_resets (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .test_mode  (test_mode),
        .core_rst_n (core_rst_n),
        .lane_rst_n (lane_rst_n),
        .apb_rst_n  (apb_rst_n),
        .core_run   (core_run),
        .apb_run    (apb_run)
    );

    // ========================================================================
    // APB and registers
    // ========================================================================
    logic        request;
    logic [11:0] request_address;
    logic        request_write;
    logic [31:0] request_wdata;
    logic        acknowledge;
    logic [31:0] response_rdata;
    logic        response_error;

    mre_apb u_apb (
        .pclk            (pclk),
        .rst_n           (apb_rst_n),
        .run             (apb_run),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error)
    );

    logic             enable;
    logic             packet_in;
    logic             packet_drop;
    logic             length_error;
    logic             rep_corrected;
    logic             rep_uncorrectable;
    logic [3:0]       seg_corrected;
    logic [3:0]       seg_uncorrectable;
    logic [3:0]       copy_sent;
    logic             table_req;
    logic [1:0]       table_op;
    logic [8:0]       table_index;
    logic             table_word;
    logic [63:0]      table_wdata;
    logic             table_done;
    logic [63:0]      table_rdata;
    logic [1:0]       table_rstat;
    logic [3:0]       access_req;
    logic [1:0]       access_op;
    logic             access_source;
    logic [7:0]       access_node;
    logic [2:0]       access_word;
    logic [63:0]      access_wdata;
    logic [3:0]       access_ack;
    logic [3:0][63:0] access_rdata;
    logic [3:0][1:0]  access_rstat;

    mre_regs u_regs (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .request           (request),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_wdata     (request_wdata),
        .acknowledge       (acknowledge),
        .response_rdata    (response_rdata),
        .response_error    (response_error),
        .enable            (enable),
        .packet_in         (packet_in),
        .packet_drop       (packet_drop),
        .length_error      (length_error),
        .rep_corrected     (rep_corrected),
        .rep_uncorrectable (rep_uncorrectable),
        .seg_corrected     (seg_corrected),
        .seg_uncorrectable (seg_uncorrectable),
        .copy_sent         (copy_sent),
        .table_req         (table_req),
        .table_op          (table_op),
        .table_index       (table_index),
        .table_word        (table_word),
        .table_wdata       (table_wdata),
        .table_done        (table_done),
        .table_rdata       (table_rdata),
        .table_rstat       (table_rstat),
        .lane_req          (access_req),
        .lane_op           (access_op),
        .lane_source       (access_source),
        .lane_node         (access_node),
        .lane_word         (access_word),
        .lane_wdata        (access_wdata),
        .lane_ack          (access_ack),
        .lane_rdata        (access_rdata),
        .lane_rstat        (access_rstat)
    );

    // ========================================================================
    // Ingress and payload broadcast
    // ========================================================================
    logic [3:0]        retire_valid;
    logic [3:0][7:0]   retire_beats;
    logic              slot_free;
    logic              beat_valid;
    logic [7:0]        beat_position;
    logic [255:0]      beat_data;
    logic              lookup_valid;
    logic [8:0]        lookup_index;
    logic [12:0]       lookup_length;
    logic [7:0]        lookup_next_header;
    logic [7:0]        lookup_start;
    logic [3:0]        bc_valid;
    logic [3:0][7:0]   bc_addr;
    logic [3:0][255:0] bc_data;

    mre_ingress u_ingress (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tuser       (s_axis_tuser[29:0]),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .run                (core_run),
        .enable             (enable),
        .retire_valid       (retire_valid),
        .retire_beats       (retire_beats),
        .slot_free          (slot_free),
        .beat_valid         (beat_valid),
        .beat_position      (beat_position),
        .beat_data          (beat_data),
        .lookup_valid       (lookup_valid),
        .lookup_index       (lookup_index),
        .lookup_length      (lookup_length),
        .lookup_next_header (lookup_next_header),
        .lookup_start       (lookup_start),
        .packet_in          (packet_in),
        .length_error       (length_error)
    );

    mre_broadcast u_broadcast (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_position (beat_position),
        .beat_data     (beat_data),
        .bc_valid      (bc_valid),
        .bc_addr       (bc_addr),
        .bc_data       (bc_data)
    );

    // ========================================================================
    // Replication table and dispatch
    // ========================================================================
    logic              entry_valid;
    logic [87:0]       entry_branches;
    logic              entry_uncorrectable;
    logic [12:0]       entry_length;
    logic [7:0]        entry_next_header;
    logic [7:0]        entry_start;
    logic [3:0]        credit;
    logic [3:0]        request_valid;
    logic [3:0][7:0]   request_node;
    logic [3:0][7:0]   request_start;
    logic [3:0][12:0]  request_length;
    logic [3:0][7:0]   request_next_header;
    logic [3:0]        request_last;
    logic [3:0]        request_nocopy;

    mre_rep_table u_rep_table (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .lookup_valid        (lookup_valid),
        .lookup_index        (lookup_index),
        .lookup_length       (lookup_length),
        .lookup_next_header  (lookup_next_header),
        .lookup_start        (lookup_start),
        .access_req          (table_req),
        .access_op           (table_op),
        .access_index        (table_index),
        .access_word         (table_word),
        .access_wdata        (table_wdata),
        .access_done         (table_done),
        .access_rdata        (table_rdata),
        .access_rstat        (table_rstat),
        .entry_valid         (entry_valid),
        .entry_branches      (entry_branches),
        .entry_uncorrectable (entry_uncorrectable),
        .entry_length        (entry_length),
        .entry_next_header   (entry_next_header),
        .entry_start         (entry_start),
        .event_corrected     (rep_corrected),
        .event_uncorrectable (rep_uncorrectable)
    );

    mre_dispatch #(
        .COPIES (COPIES)
    ) u_dispatch (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .entry_valid         (entry_valid),
        .entry_branches      (entry_branches),
        .entry_uncorrectable (entry_uncorrectable),
        .entry_length        (entry_length),
        .entry_next_header   (entry_next_header),
        .entry_start         (entry_start),
        .credit              (credit),
        .request_valid       (request_valid),
        .request_node        (request_node),
        .request_start       (request_start),
        .request_length      (request_length),
        .request_next_header (request_next_header),
        .request_last        (request_last),
        .request_nocopy      (request_nocopy),
        .slot_free           (slot_free),
        .packet_drop         (packet_drop)
    );

    // ========================================================================
    // Lane mouths
    // ========================================================================
    logic [3:0]        lane_rst_n_q;
    logic [3:0]        cq_valid;
    logic [3:0][7:0]   cq_node;
    logic [3:0][7:0]   cq_start;
    logic [3:0][12:0]  cq_len;
    logic [3:0][7:0]   cq_nh;
    logic [3:0]        cq_last;
    logic [3:0]        cq_nocopy;
    logic [3:0]        cq_credit;
    logic [3:0]        rl_valid;
    logic [3:0][7:0]   rl_beats;
    logic [3:0]        ta_req;
    logic [3:0][1:0]   ta_op;
    logic [3:0]        ta_source;
    logic [3:0][7:0]   ta_node;
    logic [3:0][2:0]   ta_word;
    logic [3:0][63:0]  ta_wdata;
    logic [3:0]        ta_ack;
    logic [3:0][63:0]  ta_rdata;
    logic [3:0][1:0]   ta_rstat;
    logic [3:0]        ev_corr;
    logic [3:0]        ev_uncorr;
    logic [3:0]        ev_copy;

    for (genvar k = 0; k < 4; k++) begin : g_port
        mre_lane_port u_port (
            .clk                 (clk),
            .rst_n               (core_rst_n),
            .lane_rst_n          (lane_rst_n),
            .request_valid       (request_valid[k]),
            .request_node        (request_node[k]),
            .request_start       (request_start[k]),
            .request_length      (request_length[k]),
            .request_next_header (request_next_header[k]),
            .request_last        (request_last[k]),
            .request_nocopy      (request_nocopy[k]),
            .credit              (credit[k]),
            .access_req          (access_req[k]),
            .access_op           (access_op),
            .access_source       (access_source),
            .access_node         (access_node),
            .access_word         (access_word),
            .access_wdata        (access_wdata),
            .access_ack          (access_ack[k]),
            .access_rdata        (access_rdata[k]),
            .access_rstat        (access_rstat[k]),
            .retire_valid        (retire_valid[k]),
            .retire_beats        (retire_beats[k]),
            .event_corrected     (seg_corrected[k]),
            .event_uncorrectable (seg_uncorrectable[k]),
            .event_copy          (copy_sent[k]),
            .lane_rst_n_out      (lane_rst_n_q[k]),
            .cq_valid            (cq_valid[k]),
            .cq_node             (cq_node[k]),
            .cq_start            (cq_start[k]),
            .cq_len              (cq_len[k]),
            .cq_nh               (cq_nh[k]),
            .cq_last             (cq_last[k]),
            .cq_nocopy           (cq_nocopy[k]),
            .cq_credit           (cq_credit[k]),
            .rl_valid            (rl_valid[k]),
            .rl_beats            (rl_beats[k]),
            .ta_req              (ta_req[k]),
            .ta_op               (ta_op[k]),
            .ta_source           (ta_source[k]),
            .ta_node             (ta_node[k]),
            .ta_word             (ta_word[k]),
            .ta_wdata            (ta_wdata[k]),
            .ta_ack              (ta_ack[k]),
            .ta_rdata            (ta_rdata[k]),
            .ta_rstat            (ta_rstat[k]),
            .ev_corr             (ev_corr[k]),
            .ev_uncorr           (ev_uncorr[k]),
            .ev_copy             (ev_copy[k])
        );
    end

    // ========================================================================
    // Lanes
    // ========================================================================
    // Scan chains 0 to 7 pass through the lanes in order. Chains 8 (core) and
    // 9 (APB) of the top are stitched by the scan step.
    logic [7:0] scan_lane0;
    logic [7:0] scan_lane1;
    logic [7:0] scan_lane2;

    assign scan_out[9:8] = 2'b00;

    mre_lane u_lane0 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q[0]),
        .bc_valid      (bc_valid[0]),
        .bc_addr       (bc_addr[0]),
        .bc_data       (bc_data[0]),
        .cq_valid      (cq_valid[0]),
        .cq_node       (cq_node[0]),
        .cq_start      (cq_start[0]),
        .cq_len        (cq_len[0]),
        .cq_nh         (cq_nh[0]),
        .cq_last       (cq_last[0]),
        .cq_nocopy     (cq_nocopy[0]),
        .cq_credit     (cq_credit[0]),
        .rl_valid      (rl_valid[0]),
        .rl_beats      (rl_beats[0]),
        .ta_req        (ta_req[0]),
        .ta_op         (ta_op[0]),
        .ta_source     (ta_source[0]),
        .ta_node       (ta_node[0]),
        .ta_word       (ta_word[0]),
        .ta_wdata      (ta_wdata[0]),
        .ta_ack        (ta_ack[0]),
        .ta_rdata      (ta_rdata[0]),
        .ta_rstat      (ta_rstat[0]),
        .ev_corr       (ev_corr[0]),
        .ev_uncorr     (ev_uncorr[0]),
        .ev_copy       (ev_copy[0]),
        .m_axis_tdata  (m0_axis_tdata),
        .m_axis_tkeep  (m0_axis_tkeep),
        .m_axis_tlast  (m0_axis_tlast),
        .m_axis_tvalid (m0_axis_tvalid),
        .m_axis_tready (m0_axis_tready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:0]),
        .scan_out      (scan_lane0)
    );

    mre_lane u_lane1 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q[1]),
        .bc_valid      (bc_valid[1]),
        .bc_addr       (bc_addr[1]),
        .bc_data       (bc_data[1]),
        .cq_valid      (cq_valid[1]),
        .cq_node       (cq_node[1]),
        .cq_start      (cq_start[1]),
        .cq_len        (cq_len[1]),
        .cq_nh         (cq_nh[1]),
        .cq_last       (cq_last[1]),
        .cq_nocopy     (cq_nocopy[1]),
        .cq_credit     (cq_credit[1]),
        .rl_valid      (rl_valid[1]),
        .rl_beats      (rl_beats[1]),
        .ta_req        (ta_req[1]),
        .ta_op         (ta_op[1]),
        .ta_source     (ta_source[1]),
        .ta_node       (ta_node[1]),
        .ta_word       (ta_word[1]),
        .ta_wdata      (ta_wdata[1]),
        .ta_ack        (ta_ack[1]),
        .ta_rdata      (ta_rdata[1]),
        .ta_rstat      (ta_rstat[1]),
        .ev_corr       (ev_corr[1]),
        .ev_uncorr     (ev_uncorr[1]),
        .ev_copy       (ev_copy[1]),
        .m_axis_tdata  (m1_axis_tdata),
        .m_axis_tkeep  (m1_axis_tkeep),
        .m_axis_tlast  (m1_axis_tlast),
        .m_axis_tvalid (m1_axis_tvalid),
        .m_axis_tready (m1_axis_tready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_lane0),
        .scan_out      (scan_lane1)
    );

    mre_lane u_lane2 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q[2]),
        .bc_valid      (bc_valid[2]),
        .bc_addr       (bc_addr[2]),
        .bc_data       (bc_data[2]),
        .cq_valid      (cq_valid[2]),
        .cq_node       (cq_node[2]),
        .cq_start      (cq_start[2]),
        .cq_len        (cq_len[2]),
        .cq_nh         (cq_nh[2]),
        .cq_last       (cq_last[2]),
        .cq_nocopy     (cq_nocopy[2]),
        .cq_credit     (cq_credit[2]),
        .rl_valid      (rl_valid[2]),
        .rl_beats      (rl_beats[2]),
        .ta_req        (ta_req[2]),
        .ta_op         (ta_op[2]),
        .ta_source     (ta_source[2]),
        .ta_node       (ta_node[2]),
        .ta_word       (ta_word[2]),
        .ta_wdata      (ta_wdata[2]),
        .ta_ack        (ta_ack[2]),
        .ta_rdata      (ta_rdata[2]),
        .ta_rstat      (ta_rstat[2]),
        .ev_corr       (ev_corr[2]),
        .ev_uncorr     (ev_uncorr[2]),
        .ev_copy       (ev_copy[2]),
        .m_axis_tdata  (m2_axis_tdata),
        .m_axis_tkeep  (m2_axis_tkeep),
        .m_axis_tlast  (m2_axis_tlast),
        .m_axis_tvalid (m2_axis_tvalid),
        .m_axis_tready (m2_axis_tready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_lane1),
        .scan_out      (scan_lane2)
    );

    mre_lane u_lane3 (
        .clk           (clk),
        .rst_n         (lane_rst_n_q[3]),
        .bc_valid      (bc_valid[3]),
        .bc_addr       (bc_addr[3]),
        .bc_data       (bc_data[3]),
        .cq_valid      (cq_valid[3]),
        .cq_node       (cq_node[3]),
        .cq_start      (cq_start[3]),
        .cq_len        (cq_len[3]),
        .cq_nh         (cq_nh[3]),
        .cq_last       (cq_last[3]),
        .cq_nocopy     (cq_nocopy[3]),
        .cq_credit     (cq_credit[3]),
        .rl_valid      (rl_valid[3]),
        .rl_beats      (rl_beats[3]),
        .ta_req        (ta_req[3]),
        .ta_op         (ta_op[3]),
        .ta_source     (ta_source[3]),
        .ta_node       (ta_node[3]),
        .ta_word       (ta_word[3]),
        .ta_wdata      (ta_wdata[3]),
        .ta_ack        (ta_ack[3]),
        .ta_rdata      (ta_rdata[3]),
        .ta_rstat      (ta_rstat[3]),
        .ev_corr       (ev_corr[3]),
        .ev_uncorr     (ev_uncorr[3]),
        .ev_copy       (ev_copy[3]),
        .m_axis_tdata  (m3_axis_tdata),
        .m_axis_tkeep  (m3_axis_tkeep),
        .m_axis_tlast  (m3_axis_tlast),
        .m_axis_tvalid (m3_axis_tvalid),
        .m_axis_tready (m3_axis_tready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_lane2),
        .scan_out      (scan_out[7:0])
    );
endmodule
