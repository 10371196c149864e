// ============================================================================
// mre_lane_source.sv : source address and IPv6 field registers
// ============================================================================
module mre_lane_source (
    input  logic         clk,
    input  logic         reset,

    // Access
    input  logic         access_valid,
    input  logic [1:0]   access_op,
    input  logic [2:0]   access_word,
    input  logic [63:0]  access_wdata,
    input  logic [2:0]   read_word,
    output logic [63:0]  read_data,

    // Active values
    output logic [47:0]  source_mac,
    output logic [127:0] source_ip,
    output logic [7:0]   hop_limit,
    output logic [7:0]   traffic_class
);

    localparam logic [1:0] OP_STAGE  = 2'd0;
    localparam logic [1:0] OP_COMMIT = 2'd1;

    logic [47:0]  staged_mac;
    logic [127:0] staged_ip;
    logic [15:0]  staged_hop_class;

    // ------------------------------------------------------------------------
    // Staging
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            staged_mac       <= '0;
            staged_ip        <= '0;
            staged_hop_class <= '0;
        end
        else if (access_valid && access_op == OP_STAGE) begin
            case (access_word)
                3'd0:    staged_mac          <= access_wdata[47:0];
                3'd1:    staged_ip[63:0]     <= access_wdata;
                3'd2:    staged_ip[127:64]   <= access_wdata;
                3'd3:    staged_hop_class    <= access_wdata[15:0];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            source_mac    <= '0;
            source_ip     <= '0;
            hop_limit     <= '0;
            traffic_class <= '0;
        end
        else if (access_valid && access_op == OP_COMMIT) begin
            source_mac    <= staged_mac;
            source_ip     <= staged_ip;
            hop_limit     <= staged_hop_class[7:0];
            traffic_class <= staged_hop_class[15:8];
        end
    end

    // ------------------------------------------------------------------------
    // Read word
    // ------------------------------------------------------------------------
    logic [63:0] hop_class_word;
    logic [63:0] mac_word;

    assign mac_word       = {16'd0, source_mac};
    assign hop_class_word = {48'd0, traffic_class, hop_limit};
    assign read_data      = (read_word == 3'd0) ? mac_word
                          : (read_word == 3'd1) ? source_ip[63:0]
                          : (read_word == 3'd2) ? source_ip[127:64]
                          : (read_word == 3'd3) ? hop_class_word
                          :                       64'd0;

endmodule
