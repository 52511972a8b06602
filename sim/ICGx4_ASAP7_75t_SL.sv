// ============================================================================
// ICGx4_ASAP7_75t_SL.sv   Simulation model of the clock gate cell
// ============================================================================

module ICGx4_ASAP7_75t_SL (
    input  logic ENA,
    input  logic SE,
    input  logic CLK,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch <= ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
