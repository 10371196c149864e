// ============================================================================
// mre_apb.sv : APB slave and request side of the crossing
// ============================================================================
module mre_apb (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        run,

    // APB
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // Request to the clk domain
    output logic        request,
    output logic [11:0] request_address,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] WAIT = 2'd1;
    localparam logic [1:0] DONE = 2'd2;

    logic [1:0] state;
    logic       ready;
    logic       acknowledge_sync;
    logic       start;

    mre_sync2 u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // A new request waits for the acknowledge of the last one to fall, also
    // after an APB reset that abandoned it.
    assign start = rst_n && (state == IDLE) && psel && penable && !acknowledge_sync;

    // An APB reset reaches the state machine some edges after presetn falls.
    // Until then an access that the reset abandoned must not answer the
    // master's next one. Only pready takes the asynchronous term: a request
    // started from it could capture a mix of old and new held words.
    assign pready = ready && run;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            state   <= IDLE;
            request <= 1'b0;
            ready   <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state   <= WAIT;
                        request <= 1'b1;
                    end
                end
                WAIT: begin
                    if (acknowledge_sync) begin
                        state   <= DONE;
                        request <= 1'b0;
                        ready   <= 1'b1;
                        pslverr <= response_error;
                    end
                end
                default: begin
                    state   <= IDLE;
                    ready   <= 1'b0;
                    pslverr <= 1'b0;
                end
            endcase
        end
    end

    // Held words are not reset: the clk domain may still be reading them
    // after an APB reset.
    always_ff @(posedge pclk) begin
        if (start) begin
            request_address <= paddr;
            request_write   <= pwrite;
            request_wdata   <= pwdata;
        end
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            prdata <= 32'd0;
        end else if ((state == WAIT) && acknowledge_sync) begin
            prdata <= response_rdata;
        end
    end

endmodule
