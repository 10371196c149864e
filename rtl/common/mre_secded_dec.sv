// ============================================================================
// mre_secded_dec.sv : (64,57) SEC-DED decoder and corrector
// ============================================================================
module mre_secded_dec (
    input  logic [63:0] code,
    output logic [56:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    logic [5:0] syndrome;

    mre_secded_check u_check (
        .code          (code),
        .syndrome      (syndrome),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    mre_secded_correct u_correct (
        .code      (code),
        .syndrome  (syndrome),
        .corrected (corrected),
        .data      (data)
    );

endmodule
