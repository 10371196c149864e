// ============================================================================
// mre_secded_check.sv : (64,57) SEC-DED syndrome and error flags
// ============================================================================
module mre_secded_check (
    input  logic [63:0] code,
    output logic [5:0]  syndrome,
    output logic        corrected,
    output logic        uncorrectable
);

    function automatic logic [5:0] syndrome_of(input logic [63:0] word);
        logic [5:0] result;
        result = '0;
        for (int j = 0; j < 6; j++) begin
            for (int position = 1; position < 64; position++) begin
                if (((position >> j) & 1) == 1) begin
                    result[j] = result[j] ^ word[position];
                end
            end
        end
        return result;
    endfunction

    assign syndrome      = syndrome_of(code);
    assign corrected     = ^code;
    assign uncorrectable = ~corrected & (syndrome != 6'd0);

endmodule
