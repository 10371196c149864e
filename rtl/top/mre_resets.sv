// ============================================================================
// mre_resets.sv : core and APB reset generation
// ============================================================================
module mre_resets (
    input  logic clk,
    input  logic rst_n,
    input  logic pclk,
    input  logic presetn,
    input  logic test_mode,
    output logic core_rst_n,
    output logic lane_rst_n,
    output logic apb_rst_n,
    output logic core_run,
    output logic apb_run
);

    // Core domain
    logic       core_sync_n;
    logic [1:0] core_pipe;
    logic [3:0] stretch;

    mre_reset_sync u_core_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_sync_n)
    );

    // Two plain stages make the assertion synchronous as well.
    always_ff @(posedge clk) begin
        core_pipe <= {core_pipe[0], core_sync_n};
    end

    assign lane_rst_n = core_pipe[1];

    // The top's own reset is held 16 cycles longer than the lanes' source.
    // A lane takes its reset through two registers, so it is quiet before the
    // top starts counting its credit and retire pulses.
    always_ff @(posedge clk) begin
        if (!core_pipe[1]) begin
            stretch <= 4'd0;
        end else if (stretch != 4'd15) begin
            stretch <= stretch + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        core_rst_n <= core_pipe[1] && (stretch == 4'd15);
    end

    // Ready outputs fall with the reset pin, since the registered reset
    // reaches the logic only some edges later. The terms overlap, so the
    // gate stays closed until the internal reset has been applied and left.
    assign core_run = core_sync_n && core_pipe[0] && core_pipe[1] && core_rst_n;

    // APB domain
    logic       apb_sync_n;
    logic [1:0] apb_pipe;

    mre_reset_sync u_apb_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_sync_n)
    );

    always_ff @(posedge pclk) begin
        apb_pipe <= {apb_pipe[0], apb_sync_n};
    end

    assign apb_rst_n = apb_pipe[1];

    assign apb_run = apb_sync_n && apb_pipe[0] && apb_pipe[1];

endmodule
