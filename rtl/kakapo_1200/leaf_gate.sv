// ============================================================================
// leaf_gate.sv   Clock gate beside its register group
// ============================================================================

module leaf_gate (
    input  logic clk,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

    // The x4 cell keeps the group's clock edge near 40 ps at SS into 20
    // registers, where the x1 of the root gates reads about 140 ps.
    ICGx4_ASAP7_75t_SL u_icg (
        .ENA  (en),
        .SE   (test_en),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
