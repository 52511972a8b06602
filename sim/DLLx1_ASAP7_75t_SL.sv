// ============================================================================
// DLLx1_ASAP7_75t_SL.sv   Simulation model of the low-level latch cell
// ============================================================================

module DLLx1_ASAP7_75t_SL (
    input  logic D,
    input  logic CLK,
    output logic Q
);

    always_latch begin
        if (!CLK)
            Q <= D;
    end

endmodule
