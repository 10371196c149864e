// ============================================================================
// mre_secded_correct.sv : (64,57) SEC-DED data correction
// ============================================================================
module mre_secded_correct (
    // check bits carry no data
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] code,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [5:0]  syndrome,
    input  logic        corrected,
    output logic [56:0] data
);

    function automatic logic [56:0] correct(input logic [63:0] word, input logic [5:0] position_in_error, input logic flip);
        logic [56:0] result;
        int          index;
        result = '0;
        index  = 0;
        for (int position = 3; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                result[index] = word[position] ^ (flip && position_in_error == 6'(position));
                index         = index + 1;
            end
        end
        return result;
    endfunction

    assign data = correct(code, syndrome, corrected);

endmodule
