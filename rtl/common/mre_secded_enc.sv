// ============================================================================
// mre_secded_enc.sv : (64,57) SEC-DED encoder
// ============================================================================
module mre_secded_enc (
    input  logic [56:0] data,
    output logic [63:0] code
);

    function automatic logic [63:0] encode(input logic [56:0] value);
        logic [63:0] word;
        int          index;
        word  = '0;
        index = 0;

        // data bits in ascending non-power-of-two positions
        for (int position = 3; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                word[position] = value[index];
                index          = index + 1;
            end
        end

        // check bits
        for (int j = 0; j < 6; j++) begin
            for (int position = 3; position < 64; position++) begin
                if (((position >> j) & 1) == 1 && (position & (position - 1)) != 0) begin
                    word[1 << j] = word[1 << j] ^ word[position];
                end
            end
        end

        // overall parity
        word[0] = ^word;
        return word;
    endfunction

    assign code = encode(data);

endmodule
