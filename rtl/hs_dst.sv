// ============================================================================
// hs_dst.sv   Destination end of a toggle handshake
// ============================================================================

module hs_dst (
    input  logic clk,
    input  logic hold,
    input  logic take,
    input  logic req_async,
    output logic ack,
    output logic pending
);

    logic req_sync;

    sync_2ff u_sync_req (
        .clk (clk),
        .d   (req_async),
        .q   (req_sync)
    );

    assign pending = req_sync ^ ack;

    // Acknowledge toggle
    // No reset of its own. Hold clears it at least one cycle after the reset
    // status rises, so the peer sees the status before the toggle falls.
    always_ff @(posedge clk) begin
        if (hold) begin
            ack <= 1'b0;
        end
        else if (take) begin
            ack <= !ack;
        end
    end

endmodule
