// ============================================================================
// hs_src.sv   Source end of a toggle handshake
// ============================================================================

module hs_src (
    input  logic clk,
    input  logic hold,
    input  logic start,
    input  logic ack_async,
    output logic req,
    output logic busy,
    output logic outstanding
);

    logic ack_sync;

    sync_2ff u_sync_ack (
        .clk (clk),
        .d   (ack_async),
        .q   (ack_sync)
    );

    assign busy = req ^ ack_sync;

    // Request toggle
    // No reset of its own. Hold clears it at least one cycle after the reset
    // status rises, so the peer sees the status before the toggle falls.
    always_ff @(posedge clk) begin
        if (hold) begin
            req         <= 1'b0;
            outstanding <= 1'b0;
        end
        else if (start) begin
            req         <= !req;
            outstanding <= 1'b1;
        end
        else if (!busy) begin
            outstanding <= 1'b0;
        end
    end

endmodule
