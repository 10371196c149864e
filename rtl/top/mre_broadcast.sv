// ============================================================================
// mre_broadcast.sv : payload beat fan-out to the four lanes
// ============================================================================
module mre_broadcast (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // From the ingress
    input  logic              beat_valid,
    input  logic [7:0]        beat_position,
    input  logic [255:0]      beat_data,

    // Lane mouths
    output logic [3:0]        bc_valid,
    output logic [3:0][7:0]   bc_addr,
    output logic [3:0][255:0] bc_data
);

    // Column centre
    logic         centre_valid;
    logic [7:0]   centre_position;
    logic [255:0] centre_data;
    logic         centre_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            centre_valid <= 1'b0;
        end else begin
            centre_valid <= beat_valid;
        end
    end

    mre_clock_gate u_centre_gate (
        .clk     (clk),
        .enable  (beat_valid),
        .scan_en (scan_en),
        .gclk    (centre_clk)
    );

    always_ff @(posedge centre_clk) begin
        centre_position <= beat_position;
        centre_data     <= beat_data;
    end

    // Lane mouths
    for (genvar k = 0; k < 4; k++) begin : g_mouth
        logic         mouth_clk;
        logic [7:0]   mouth_position;
        logic [255:0] mouth_data;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bc_valid[k] <= 1'b0;
            end else begin
                bc_valid[k] <= centre_valid;
            end
        end

        mre_clock_gate u_mouth_gate (
            .clk     (clk),
            .enable  (centre_valid),
            .scan_en (scan_en),
            .gclk    (mouth_clk)
        );

        always_ff @(posedge mouth_clk) begin
            mouth_position <= centre_position;
            mouth_data     <= centre_data;
        end

        assign bc_addr[k] = mouth_position;
        assign bc_data[k] = mouth_data;
    end

endmodule
