// ============================================================================
// reset_sync.sv   Reset synchronizer with test bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // The ASAP7 scan flops have no asynchronous reset, so assertion is
    // synchronous too and the pin must stay low for the stated minimum.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
    end

    // Bypass multiplexer
    // The bypass is built from kit cells so that test_mode at 0 blocks the
    // pin inside one AND term. A multiplexer that synthesis writes in its
    // consensus form keeps the pin on an input in functional mode, and the
    // raw reset then appears to reach the domain's flops.
    logic test_mode_n;

    INVx1_ASAP7_75t_L u_bypass_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_L u_bypass_mux (
        .A1 (test_mode),
        .A2 (rst_n_pin),
        .B1 (test_mode_n),
        .B2 (stage2),
        .Y  (rst_n)
    );

endmodule
