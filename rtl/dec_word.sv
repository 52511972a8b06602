// ----------------------------------------------------------------------------
// dec_word.sv
// Decisions of one half column, variable order
// ----------------------------------------------------------------------------

module dec_word
  import kakapo_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic               clk,
  input  logic [4*LANES-1:0] sums,
  input  logic [2*LANES-1:0] channel,
  input  logic [LANES-1:0]   snapshot,
  input  logic               from_snapshot,
  output logic [LANES-1:0]   decisions_now,
  output logic [LANES-1:0]   decisions
);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      decisions_now[lane] = from_snapshot ? snapshot[lane] : decide(sums[4*lane +: 4], channel[2*lane +: 2]);
    end
  end

  // the clock is gated in the top to the cycles that take a word
  always_ff @(posedge clk) begin
    decisions <= decisions_now;
  end

endmodule
