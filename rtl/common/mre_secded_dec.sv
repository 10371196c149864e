// ============================================================================
// mre_secded_dec.sv : (64,57) SEC-DED decoder and corrector
// ============================================================================
module mre_secded_dec (
    input  logic [63:0] code,
    output logic [56:0] data,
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

    function automatic logic [56:0] correct(input logic [63:0] word, input logic [5:0] syndrome, input logic flip);
        logic [56:0] result;
        int          index;
        result = '0;
        index  = 0;
        for (int position = 3; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                result[index] = word[position] ^ (flip && syndrome == 6'(position));
                index         = index + 1;
            end
        end
        return result;
    endfunction

    logic [5:0] syndrome;
    logic       parity;

    assign syndrome      = syndrome_of(code);
    assign parity        = ^code;
    assign data          = correct(code, syndrome, parity);
    assign corrected     = parity;
    assign uncorrectable = ~parity & (syndrome != 6'd0);

endmodule
