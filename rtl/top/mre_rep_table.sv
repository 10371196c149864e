// ============================================================================
// mre_rep_table.sv : replication table, lookup and table access
// ============================================================================
module mre_rep_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Lookup request
    input  logic         lookup_valid,
    input  logic [8:0]   lookup_index,
    input  logic [12:0]  lookup_length,
    input  logic [7:0]   lookup_next_header,
    input  logic [7:0]   lookup_start,

    // Table access
    input  logic         access_req,
    input  logic [1:0]   access_op,
    input  logic [8:0]   access_index,
    input  logic         access_word,
    input  logic [63:0]  access_wdata,
    output logic         access_done,
    output logic [63:0]  access_rdata,
    output logic [1:0]   access_rstat,

    // Corrected entry
    output logic         entry_valid,
    output logic [87:0]  entry_branches,
    output logic         entry_uncorrectable,
    output logic [12:0]  entry_length,
    output logic [7:0]   entry_next_header,
    output logic [7:0]   entry_start,

    // Events
    output logic         event_corrected,
    output logic         event_uncorrectable
);

    localparam logic [1:0] OP_STAGE  = 2'd0;
    localparam logic [1:0] OP_COMMIT = 2'd1;
    localparam logic [1:0] OP_RAW    = 2'd2;
    localparam logic [1:0] OP_READ   = 2'd3;

    // Staging, kept encoded so that a commit writes registers straight to
    // the macros
    logic [63:0]      stage_code;
    logic [1:0][63:0] staged;

    mre_secded_enc u_encode (
        .data (access_wdata[56:0]),
        .code (stage_code)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged <= '0;
        end else if (access_req && (access_op == OP_STAGE)) begin
            staged[access_word] <= stage_code;
        end
    end

    // Lookup launch
    // A lookup that meets an access on its bank waits one cycle in the held
    // register. Lookups are at least two cycles apart and accesses far more,
    // so the held lookup always launches in the next cycle.
    logic        held_valid;
    logic [8:0]  held_index;
    logic [12:0] held_length;
    logic [7:0]  held_next_header;
    logic [7:0]  held_start;

    logic        want_valid;
    logic [8:0]  want_index;
    logic [12:0] want_length;
    logic [7:0]  want_next_header;
    logic [7:0]  want_start;
    logic        access_macro;
    logic        conflict;
    logic        launch;

    assign want_valid       = held_valid || lookup_valid;
    assign want_index       = held_valid ? held_index       : lookup_index;
    assign want_length      = held_valid ? held_length      : lookup_length;
    assign want_next_header = held_valid ? held_next_header : lookup_next_header;
    assign want_start       = held_valid ? held_start       : lookup_start;

    assign access_macro = access_req && (access_op != OP_STAGE);
    assign conflict     = want_valid && access_macro && (access_index[8] == want_index[8]);
    assign launch       = want_valid && !conflict;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= conflict;
        end
    end

    always_ff @(posedge clk) begin
        if (conflict) begin
            held_index       <= want_index;
            held_length      <= want_length;
            held_next_header <= want_next_header;
            held_start       <= want_start;
        end
    end

    // Macros, index 2 * bank + word
    logic [3:0]       macro_ce;
    logic [3:0]       macro_we;
    logic [3:0][7:0]  macro_addr;
    logic [3:0][63:0] macro_wdata;
    logic [3:0][63:0] macro_rdata;
    logic [3:0][63:0] raw;

    for (genvar m = 0; m < 4; m++) begin : g_macro
        localparam logic BANK = 1'(m / 2);
        localparam logic WORD = 1'(m % 2);

        logic        access_bank;
        logic        access_this;
        logic        lookup_this;
        logic        raw_clk;
        logic [63:0] raw_word;

        assign access_bank = access_macro && (access_index[8] == BANK);
        assign access_this = access_bank && ((access_op == OP_COMMIT) || (access_word == WORD));
        assign lookup_this = launch && (want_index[8] == BANK);

        assign macro_ce[m]    = access_this || lookup_this;
        assign macro_we[m]    = access_this && ((access_op == OP_COMMIT) || (access_op == OP_RAW));
        assign macro_addr[m]  = access_bank ? access_index[7:0] : want_index[7:0];
        assign macro_wdata[m] = (access_op == OP_COMMIT) ? staged[WORD] : access_wdata;

        mre_sram_sp_256x64 u_sram (
            .clk   (clk),
            .ce    (macro_ce[m]),
            .we    (macro_we[m]),
            .addr  (macro_addr[m]),
            .wdata (macro_wdata[m]),
            .rdata (macro_rdata[m])
        );

        // Raw word beside the macro
        // It holds the word of a lookup for one cycle and is zero otherwise,
        // so that the two banks combine with an OR rather than a select. The
        // gate opens in reset too, so that no word starts out nonzero.
        logic lookup_read;
        logic raw_loaded;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lookup_read <= 1'b0;
                raw_loaded  <= 1'b0;
            end else begin
                lookup_read <= lookup_this;
                raw_loaded  <= lookup_read;
            end
        end

        mre_clock_gate u_raw_gate (
            .clk     (clk),
            .enable  (lookup_read || raw_loaded || !rst_n),
            .scan_en (scan_en),
            .gclk    (raw_clk)
        );

        always_ff @(posedge raw_clk) begin
            raw_word <= lookup_read ? macro_rdata[m] : 64'd0;
        end

        assign raw[m] = raw_word;
    end

    // Lookup pipeline
    logic        read_valid;
    logic [12:0] read_length;
    logic [7:0]  read_next_header;
    logic [7:0]  read_start;
    logic        raw_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            raw_valid  <= 1'b0;
        end else begin
            read_valid <= launch;
            raw_valid  <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_length       <= want_length;
        read_next_header  <= want_next_header;
        read_start        <= want_start;
        entry_length      <= read_length;
        entry_next_header <= read_next_header;
        entry_start       <= read_start;
    end

    // Bank combine and correction
    logic [1:0][56:0] corrected_data;
    logic [1:0]       corrected;
    logic [1:0]       uncorrectable;

    for (genvar w = 0; w < 2; w++) begin : g_decode
        mre_secded_dec u_decode (
            .code          (raw[w] | raw[2 + w]),
            .data          (corrected_data[w]),
            .corrected     (corrected[w]),
            .uncorrectable (uncorrectable[w])
        );
    end

    assign entry_valid         = raw_valid;
    assign entry_branches      = {corrected_data[1][30:0], corrected_data[0]};
    assign entry_uncorrectable = |uncorrectable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_corrected     <= 1'b0;
            event_uncorrectable <= 1'b0;
        end else begin
            event_corrected     <= raw_valid && (|corrected);
            event_uncorrectable <= raw_valid && (|uncorrectable);
        end
    end

    // Access completion
    // A read takes its word straight from the macro, apart from the raw
    // registers, which a lookup of the other bank may be using.
    logic       read_access;
    logic [1:0] read_macro;
    logic       write_done;
    logic       read_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_access <= 1'b0;
            write_done  <= 1'b0;
            read_done   <= 1'b0;
        end else begin
            read_access <= access_req && (access_op == OP_READ);
            write_done  <= access_req && (access_op != OP_READ);
            read_done   <= read_access;
        end
    end

    always_ff @(posedge clk) begin
        read_macro <= {access_index[8], access_word};
    end

    always_ff @(posedge clk) begin
        if (read_access) begin
            access_rdata <= macro_rdata[read_macro];
        end
    end

    // Only the status of a read is reported; the word goes out uncorrected.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [56:0] access_data;
    /* verilator lint_on UNUSEDSIGNAL */

    mre_secded_dec u_access_decode (
        .code          (access_rdata),
        .data          (access_data),
        .corrected     (access_rstat[0]),
        .uncorrectable (access_rstat[1])
    );

    assign access_done = write_done || read_done;

endmodule
