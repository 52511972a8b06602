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

    assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
