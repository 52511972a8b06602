// ----------------------------------------------------------------------------
// map_bank.sv
// Map registers, one copy per group of lanes
// ----------------------------------------------------------------------------

module map_bank #(
  parameter int COPIES = 4
) (
  input  logic                  clk_capture,
  input  logic                  clk_spread,
  input  logic [191:0]          map_word,
  output logic [COPIES*192-1:0] maps
);

  logic [191:0] staged_q;

  // The word is staged once beside the map SRAM and copied out one cycle
  // later, so the long run across the die starts from a flop. Both clocks
  // are gated in the top and run only in their one cycle of the round start.
  always_ff @(posedge clk_capture) begin
    staged_q <= map_word;
  end

  always_ff @(posedge clk_spread) begin
    maps <= {COPIES{staged_q}};
  end

endmodule
