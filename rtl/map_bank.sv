// ----------------------------------------------------------------------------
// map_bank.sv
// Map registers, one copy per group of lanes
// ----------------------------------------------------------------------------

module map_bank #(
  parameter int COPIES = 4
) (
  input  logic                  clk,
  input  logic                  capture,
  input  logic [191:0]          map_word,
  input  logic                  spread,
  output logic [COPIES*192-1:0] maps
);

  logic [191:0] staged_q;

  // The word is staged once beside the map SRAM and copied out one cycle
  // later, so the long run across the die starts from a flop.
  always_ff @(posedge clk) begin
    if (capture) staged_q <= map_word;
  end

  always_ff @(posedge clk) begin
    if (spread) maps <= {COPIES{staged_q}};
  end

endmodule
