// ============================================================================
// mre_regs.sv : core-side registers, counters and table access
// ============================================================================
module mre_regs (
    input  logic             clk,
    input  logic             rst_n,

    // APB request, from the pclk domain
    input  logic             request,
    input  logic [11:0]      request_address,
    input  logic             request_write,
    input  logic [31:0]      request_wdata,
    output logic             acknowledge,
    output logic [31:0]      response_rdata,
    output logic             response_error,

    // Control
    output logic             enable,

    // Events
    input  logic             packet_in,
    input  logic             packet_drop,
    input  logic             length_error,
    input  logic             rep_corrected,
    input  logic             rep_uncorrectable,
    input  logic [3:0]       seg_corrected,
    input  logic [3:0]       seg_uncorrectable,
    input  logic [3:0]       copy_sent,

    // Replication table access
    output logic             table_req,
    output logic [1:0]       table_op,
    output logic [8:0]       table_index,
    output logic             table_word,
    output logic [63:0]      table_wdata,
    input  logic             table_done,
    input  logic [63:0]      table_rdata,
    input  logic [1:0]       table_rstat,

    // Lane access
    output logic [3:0]       lane_req,
    output logic [1:0]       lane_op,
    output logic             lane_source,
    output logic [7:0]       lane_node,
    output logic [2:0]       lane_word,
    output logic [63:0]      lane_wdata,
    input  logic [3:0]       lane_ack,
    input  logic [3:0][63:0] lane_rdata,
    input  logic [3:0][1:0]  lane_rstat
);

    // Byte addresses; an address that is not word-aligned is unmapped
    localparam logic [11:0] ADDR_ID        = 12'h000;
    localparam logic [11:0] ADDR_CTRL      = 12'h004;
    localparam logic [11:0] ADDR_TA_ADDR   = 12'h010;
    localparam logic [11:0] ADDR_TA_WDATA0 = 12'h014;
    localparam logic [11:0] ADDR_TA_WDATA1 = 12'h018;
    localparam logic [11:0] ADDR_TA_CMD    = 12'h01C;
    localparam logic [11:0] ADDR_TA_RDATA0 = 12'h020;
    localparam logic [11:0] ADDR_TA_RDATA1 = 12'h024;
    localparam logic [11:0] ADDR_TA_RSTAT  = 12'h028;

    localparam logic [31:0] ID_VALUE = 32'h4D52_4501;

    localparam logic [1:0] OP_RAW  = 2'd2;
    localparam logic [1:0] OP_READ = 2'd3;

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] DECODE  = 2'd1;
    localparam logic [1:0] EXECUTE = 2'd2;
    localparam logic [1:0] ACCESS  = 2'd3;

    // One-hot register selects
    localparam int SEL_ID      = 0;
    localparam int SEL_CTRL    = 1;
    localparam int SEL_TA_ADDR = 2;
    localparam int SEL_WDATA0  = 3;
    localparam int SEL_WDATA1  = 4;
    localparam int SEL_TA_CMD  = 5;
    localparam int SEL_RDATA0  = 6;
    localparam int SEL_RDATA1  = 7;
    localparam int SEL_RSTAT   = 8;
    localparam int SEL_COUNTER = 9;

    // PKT_IN to SEG_UNCORR from 0x100, COPIES0 to COPIES3 from 0x120
    function automatic logic [11:0] counter_address(input int index);
        return (index < 7) ? 12'(32'h100 + 4 * index) : 12'(32'h104 + 4 * index);
    endfunction

    function automatic logic [2:0] count_ones(input logic [3:0] bits);
        return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    endfunction

    logic [1:0]  state;
    logic        request_sync;
    logic        reset_flag;
    logic        start;
    logic        refuse;
    logic        finish;
    logic        abandoned;
    logic [11:0] command_address;
    logic        command_write;
    logic [31:0] command_wdata;
    logic        write_strobe;
    logic [19:0] select;

    // Table access registers
    logic [8:0]  access_index;
    logic [2:0]  access_word;
    logic [1:0]  access_lane;
    logic [1:0]  access_table;
    logic [31:0] access_wdata0;
    logic [31:0] access_wdata1;
    logic [1:0]  access_op;
    logic [63:0] access_rdata;
    logic [1:0]  access_rstat;
    logic        table_pending;
    logic [3:0]  lane_pending;

    // Request handshake
    mre_sync2 u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    assign start        = rst_n && (state == IDLE) && request_sync && !acknowledge;
    assign refuse       = start && reset_flag;
    assign write_strobe = (state == EXECUTE) && command_write;
    assign finish       = rst_n
                       && (((state == EXECUTE) && !(command_write && select[SEL_TA_CMD]))
                        || ((state == ACCESS) && !table_pending && (lane_pending == 4'd0)));

    // The acknowledge and the response are kept through a core reset, so that
    // an access finished just before the reset still completes with its data.
    always_ff @(posedge clk) begin
        acknowledge <= request_sync && (acknowledge || refuse || (finish && !abandoned));
    end

    // A request withdrawn by an APB reset is finished without an acknowledge,
    // so that it can never answer the next request.
    always_ff @(posedge clk) begin
        if (!rst_n || (state == IDLE)) begin
            abandoned <= 1'b0;
        end else if (!request_sync) begin
            abandoned <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (refuse) begin
            response_error <= 1'b1;
        end else if (finish) begin
            response_error <= 1'b0;
        end
    end

    // After a core reset the first request is answered with an error and not
    // carried out, because its operands may have been cleared.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_flag <= 1'b1;
        end else if (refuse) begin
            reset_flag <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start && !reset_flag) begin
            command_address <= request_address;
            command_write   <= request_write;
            command_wdata   <= request_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start && !reset_flag) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    state <= EXECUTE;
                end
                EXECUTE: begin
                    if (finish) begin
                        state <= IDLE;
                    end else begin
                        state <= ACCESS;
                    end
                end
                default: begin
                    if (finish) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Address decode, a cycle ahead of the access
    always_ff @(posedge clk) begin
        select[SEL_ID]      <= command_address == ADDR_ID;
        select[SEL_CTRL]    <= command_address == ADDR_CTRL;
        select[SEL_TA_ADDR] <= command_address == ADDR_TA_ADDR;
        select[SEL_WDATA0]  <= command_address == ADDR_TA_WDATA0;
        select[SEL_WDATA1]  <= command_address == ADDR_TA_WDATA1;
        select[SEL_TA_CMD]  <= command_address == ADDR_TA_CMD;
        select[SEL_RDATA0]  <= command_address == ADDR_TA_RDATA0;
        select[SEL_RDATA1]  <= command_address == ADDR_TA_RDATA1;
        select[SEL_RSTAT]   <= command_address == ADDR_TA_RSTAT;
        for (int i = 0; i < 11; i++) begin
            select[SEL_COUNTER + i] <= command_address == counter_address(i);
        end
    end

    // Register writes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable        <= 1'b0;
            access_index  <= 9'd0;
            access_word   <= 3'd0;
            access_lane   <= 2'd0;
            access_table  <= 2'd0;
            access_wdata0 <= 32'd0;
            access_wdata1 <= 32'd0;
        end else if (write_strobe) begin
            if (select[SEL_CTRL]) begin
                enable <= command_wdata[0];
            end
            if (select[SEL_TA_ADDR]) begin
                access_index <= command_wdata[8:0];
                access_word  <= command_wdata[11:9];
                access_lane  <= command_wdata[13:12];
                access_table <= command_wdata[17:16];
            end
            if (select[SEL_WDATA0]) begin
                access_wdata0 <= command_wdata;
            end
            if (select[SEL_WDATA1]) begin
                access_wdata1 <= command_wdata;
            end
        end
    end

    // Table command launch
    logic       launch;
    logic [1:0] launch_op;
    logic       launch_table;
    logic [3:0] launch_lanes;
    logic [3:0] lane_select;

    assign launch      = write_strobe && select[SEL_TA_CMD];
    assign launch_op   = command_wdata[1:0];
    assign lane_select = 4'b0001 << access_lane;

    always_comb begin
        launch_table = 1'b0;
        launch_lanes = 4'd0;
        case (access_table)
            2'd0: begin
                launch_table = access_word < 3'd2;
            end
            2'd1: begin
                if (access_word < 3'd6) begin
                    launch_lanes = lane_select;
                end
            end
            2'd2: begin
                if ((access_word < 3'd4) && (launch_op != OP_RAW)) begin
                    launch_lanes = (launch_op == OP_READ) ? lane_select : 4'b1111;
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_op     <= 2'd0;
            table_req     <= 1'b0;
            table_pending <= 1'b0;
            lane_req      <= 4'd0;
            lane_pending  <= 4'd0;
        end else if (launch) begin
            access_op     <= launch_op;
            table_req     <= launch_table;
            table_pending <= launch_table;
            lane_req      <= launch_lanes;
            lane_pending  <= launch_lanes;
        end else begin
            table_req <= 1'b0;
            lane_req  <= 4'd0;
            if (table_done) begin
                table_pending <= 1'b0;
            end
            lane_pending <= lane_pending & ~lane_ack;
        end
    end

    // Read data of a table command; an operation that does nothing reads 0.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_rdata <= 64'd0;
            access_rstat <= 2'd0;
        end else if (launch && (launch_op == OP_READ) && !launch_table && (launch_lanes == 4'd0)) begin
            access_rdata <= 64'd0;
            access_rstat <= 2'd0;
        end else if ((access_op == OP_READ) && table_pending && table_done) begin
            access_rdata <= table_rdata;
            access_rstat <= table_rstat;
        end else if (access_op == OP_READ) begin
            for (int k = 0; k < 4; k++) begin
                if (lane_pending[k] && lane_ack[k]) begin
                    access_rdata <= lane_rdata[k];
                    access_rstat <= lane_rstat[k];
                end
            end
        end
    end

    assign table_op    = access_op;
    assign table_index = access_index;
    assign table_word  = access_word[0];
    assign table_wdata = {access_wdata1, access_wdata0};
    assign lane_op     = access_op;
    assign lane_source = access_table[1];
    assign lane_node   = access_index[7:0];
    assign lane_word   = access_word;
    assign lane_wdata  = {access_wdata1, access_wdata0};

    // Counters
    logic [10:0][31:0] counter;
    logic [10:0][2:0]  increment;

    assign increment[0] = 3'(packet_in);
    assign increment[1] = 3'(packet_drop);
    assign increment[2] = 3'(length_error);
    assign increment[3] = 3'(rep_corrected);
    assign increment[4] = 3'(rep_uncorrectable);
    assign increment[5] = count_ones(seg_corrected);
    assign increment[6] = count_ones(seg_uncorrectable);

    for (genvar k = 0; k < 4; k++) begin : g_copies
        assign increment[7 + k] = 3'(copy_sent[k]);
    end

    // A clear in the cycle of an increment wins.
    for (genvar i = 0; i < 11; i++) begin : g_counter
        always_ff @(posedge clk) begin
            if (!rst_n || (write_strobe && select[SEL_COUNTER + i])) begin
                counter[i] <= 32'd0;
            end else begin
                counter[i] <= counter[i] + 32'(increment[i]);
            end
        end
    end

    // Register reads
    logic [31:0] read_value;

    logic [11:0][31:0] counter_read;

    assign counter_read[0] = 32'd0;

    for (genvar i = 0; i < 11; i++) begin : g_read
        assign counter_read[i + 1] = counter_read[i] | ({32{select[SEL_COUNTER + i]}} & counter[i]);
    end

    assign read_value = ({32{select[SEL_ID]}}      & ID_VALUE)
                      | ({32{select[SEL_CTRL]}}    & {31'd0, enable})
                      | ({32{select[SEL_TA_ADDR]}} & {14'd0, access_table, 2'd0, access_lane, access_word, access_index})
                      | ({32{select[SEL_WDATA0]}}  & access_wdata0)
                      | ({32{select[SEL_WDATA1]}}  & access_wdata1)
                      | ({32{select[SEL_RDATA0]}}  & access_rdata[31:0])
                      | ({32{select[SEL_RDATA1]}}  & access_rdata[63:32])
                      | ({32{select[SEL_RSTAT]}}   & {30'd0, access_rstat})
                      | counter_read[11];

    always_ff @(posedge clk) begin
        if (finish && (state == EXECUTE) && !command_write) begin
            response_rdata <= read_value;
        end
    end

endmodule
