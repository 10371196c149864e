// ============================================================================
// mre_payload_buffer.sv : lane payload buffer, 128 beats
// ============================================================================
module mre_payload_buffer (
    input  logic         clk,
    input  logic         reset,

    // Broadcast write
    input  logic         write_valid,
    input  logic [7:0]   write_position,
    input  logic [255:0] write_data,

    // Copy read
    input  logic         read_enable,
    input  logic [6:0]   read_address,
    output logic [255:0] read_data,

    // Position after the last beat written
    output logic [7:0]   written_end
);

    // ------------------------------------------------------------------------
    // Register files, one 64-bit slice each
    // ------------------------------------------------------------------------
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        mre_sram_1r1w_128x64 u_sram (
            .clk   (clk),
            .ren   (read_enable),
            .raddr (read_address),
            .rdata (read_data[64*slice +: 64]),
            .wen   (write_valid),
            .waddr (write_position[6:0]),
            .wdata (write_data[64*slice +: 64])
        );
    end

    // ------------------------------------------------------------------------
    // Written beats
    // ------------------------------------------------------------------------
    // The end moves at the edge that writes the beat, so a read decided from
    // it is sampled one edge later at the earliest.
    always_ff @(posedge clk) begin
        if (reset) begin
            written_end <= 8'd0;
        end
        else if (write_valid) begin
            written_end <= write_position + 8'd1;
        end
    end

endmodule
