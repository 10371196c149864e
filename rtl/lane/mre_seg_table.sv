// ============================================================================
// mre_seg_table.sv : segment-list table, six SEC-DED words per node
// ============================================================================
module mre_seg_table #(
    parameter int COPIES = 3
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Table access
    input  logic                 access_valid,
    input  logic [1:0]           access_op,
    input  logic                 access_source,
    input  logic [7:0]           access_node,
    input  logic [2:0]           access_word,
    input  logic [63:0]          access_wdata,
    output logic                 table_busy,
    output logic [2:0]           source_word,
    input  logic [63:0]          source_data,
    output logic                 ta_ack,
    output logic [63:0]          ta_rdata,
    output logic [1:0]           ta_rstat,

    // Lookup
    input  logic                 lookup_valid,
    input  logic [7:0]           lookup_node,
    input  logic [COPIES-1:0]    lookup_slot,
    output logic                 result_valid,
    output logic [COPIES-1:0]    result_slot,
    output logic                 result_uncorrectable,
    output logic                 result_vlan,
    output logic                 result_two_carriers,
    output logic [47:0]          result_next_hop_mac,
    output logic [15:0]          result_vlan_tci,
    output logic [127:0]         result_carrier0,
    output logic [127:0]         result_carrier1,

    // Events
    output logic                 ev_corr,
    output logic                 ev_uncorr
);

    localparam int         WORDS     = 6;
    localparam logic [1:0] OP_STAGE  = 2'd0;
    localparam logic [1:0] OP_COMMIT = 2'd1;
    localparam logic [1:0] OP_RAW    = 2'd2;
    localparam logic [1:0] OP_READ   = 2'd3;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    logic word_valid;
    logic table_access;
    logic stage_write;
    logic commit;
    logic raw_write;
    logic table_read;

    assign word_valid   = access_word < 3'(WORDS);
    assign table_access = access_valid & ~access_source;
    assign stage_write  = table_access & (access_op == OP_STAGE) & word_valid;
    assign commit       = table_access & (access_op == OP_COMMIT);
    assign raw_write    = table_access & (access_op == OP_RAW) & word_valid;
    assign table_read   = table_access & (access_op == OP_READ) & word_valid;

    // The access takes the macros in its own cycle, and the lookup waits.
    assign table_busy   = commit | raw_write | table_read;

    // ------------------------------------------------------------------------
    // Staging, held as codewords
    // ------------------------------------------------------------------------
    logic [63:0]             staged_code;
    logic [WORDS-1:0][63:0]  staging;

    mre_secded_enc u_encoder (
        .data (access_wdata[56:0]),
        .code (staged_code)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            staging <= '0;
        end
        else if (stage_write) begin
            staging[access_word] <= staged_code;
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    logic [7:0]             macro_address;
    logic [WORDS-1:0][63:0] macro_rdata;

    assign macro_address = table_busy ? access_node : lookup_node;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
        logic selected;

        assign selected = access_word == 3'(word);

        mre_sram_sp_256x64 u_sram (
            .clk   (clk),
            .ce    (lookup_valid | commit | ((raw_write | table_read) & selected)),
            .we    (commit | (raw_write & selected)),
            .addr  (macro_address),
            .wdata (commit ? staging[word] : access_wdata),
            .rdata (macro_rdata[word])
        );
    end

    // ------------------------------------------------------------------------
    // Read pipeline tags
    // ------------------------------------------------------------------------
    logic                 lookup_read;
    logic                 lookup_raw;
    logic                 access_read;
    logic                 access_raw;
    logic [COPIES-1:0]    lookup_read_slot;
    logic [COPIES-1:0]    lookup_raw_slot;
    logic                 access_read_source;
    logic                 access_raw_source;
    logic [2:0]           access_read_word;
    logic [2:0]           access_raw_word;
    logic [WORDS-1:0]     access_raw_select;

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_read <= 1'b0;
            lookup_raw  <= 1'b0;
            access_read <= 1'b0;
            access_raw  <= 1'b0;
        end
        else begin
            lookup_read <= lookup_valid;
            lookup_raw  <= lookup_read;
            access_read <= access_valid & (access_op == OP_READ);
            access_raw  <= access_read;
        end
    end

    always_ff @(posedge clk) begin
        lookup_read_slot   <= lookup_slot;
        lookup_raw_slot    <= lookup_read_slot;
        access_read_source <= access_source;
        access_raw_source  <= access_read_source;
        access_read_word   <= access_word;
        access_raw_word    <= access_read_word;
        for (int word = 0; word < WORDS; word++) begin
            access_raw_select[word] <= ~access_read_source & (access_read_word == 3'(word));
        end
    end

    // ------------------------------------------------------------------------
    // Raw words beside the macros
    // ------------------------------------------------------------------------
    // Each word's syndrome and flags are formed from the macro output and
    // registered with the word beside its macro. The drop decision in the
    // next cycle then ORs six registered flags, because six decoders spread
    // along the lane's edge do not fit in front of it.
    logic [WORDS-1:0][5:0]  read_syndrome;
    logic [WORDS-1:0]       read_corrected;
    logic [WORDS-1:0]       read_uncorrectable;

    for (genvar word = 0; word < WORDS; word++) begin : g_check
        mre_secded_check u_checker (
            .code          (macro_rdata[word]),
            .syndrome      (read_syndrome[word]),
            .corrected     (read_corrected[word]),
            .uncorrectable (read_uncorrectable[word])
        );
    end

    logic                   raw_clock;
    logic [WORDS-1:0][63:0] raw_words;
    logic [WORDS-1:0][5:0]  raw_syndrome;
    logic [WORDS-1:0]       corrected;
    logic [WORDS-1:0]       uncorrectable;

    mre_clock_gate u_raw_gate (
        .clk     (clk),
        .enable  (lookup_read | access_read),
        .scan_en (scan_en),
        .gclk    (raw_clock)
    );

    always_ff @(posedge raw_clock) begin
        raw_words     <= macro_rdata;
        raw_syndrome  <= read_syndrome;
        corrected     <= read_corrected;
        uncorrectable <= read_uncorrectable;
    end

    // ------------------------------------------------------------------------
    // Correction
    // ------------------------------------------------------------------------
    logic [WORDS-1:0][56:0] data_words;
    // reserved entry bits have no load
    /* verilator lint_off UNUSEDSIGNAL */
    logic [341:0]           entry;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar word = 0; word < WORDS; word++) begin : g_decode
        mre_secded_correct u_corrector (
            .code      (raw_words[word]),
            .syndrome  (raw_syndrome[word]),
            .corrected (corrected[word]),
            .data      (data_words[word])
        );
    end

    assign entry = data_words;

    // entry fields
    assign result_valid         = lookup_raw;
    assign result_slot          = lookup_raw_slot;
    assign result_uncorrectable = |uncorrectable;
    assign result_next_hop_mac  = entry[47:0];
    assign result_vlan_tci      = entry[63:48];
    assign result_vlan          = entry[64];
    assign result_two_carriers  = entry[65];
    assign result_carrier0      = entry[199:72];
    assign result_carrier1      = entry[327:200];

    // ------------------------------------------------------------------------
    // Lookup events
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            ev_corr   <= 1'b0;
            ev_uncorr <= 1'b0;
        end
        else begin
            ev_corr   <= lookup_raw & (|corrected);
            ev_uncorr <= lookup_raw & (|uncorrectable);
        end
    end

    // ------------------------------------------------------------------------
    // Access response
    // ------------------------------------------------------------------------
    // A source read returns its word, a table read its codeword, and a word
    // beyond the table returns zero.
    logic [63:0] read_code;
    logic [1:0]  read_status;

    assign source_word = access_raw_word;

    always_comb begin
        read_code   = access_raw_source ? source_data : 64'd0;
        read_status = 2'b00;
        for (int word = 0; word < WORDS; word++) begin
            read_code   = read_code   | (raw_words[word] & {64{access_raw_select[word]}});
            read_status = read_status | ({uncorrectable[word], corrected[word]} & {2{access_raw_select[word]}});
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ta_ack   <= 1'b0;
            ta_rdata <= '0;
            ta_rstat <= '0;
        end
        else begin
            ta_ack <= (access_valid & (access_op != OP_READ)) | access_raw;
            if (access_raw) begin
                ta_rdata <= read_code;
                ta_rstat <= read_status;
            end
        end
    end

endmodule
