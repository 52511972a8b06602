// ----------------------------------------------------------------------------
// cyc_shift.sv
// Two-stage cyclic lane rotator
// ----------------------------------------------------------------------------

module cyc_shift #(
  parameter int LANES = 64,
  parameter int WIDTH = 6,
  parameter bit UP    = 1'b1
) (
  input  logic                   clk,
  input  logic [LANES*WIDTH-1:0] din,
  input  logic [2:0]             amount_lo,
  input  logic [2:0]             amount_hi,
  output logic [LANES*WIDTH-1:0] dout
);

  localparam int HIGH_LEVELS = (LANES > 64) ? 4 : (LANES > 32) ? 3 : (LANES > 16) ? 2 : 1;

  logic [LANES*WIDTH-1:0] low  [0:3];
  logic [LANES*WIDTH-1:0] high [0:HIGH_LEVELS];
  logic [LANES*WIDTH-1:0] mid_q;

  // UP moves lane k to lane k + distance, otherwise to lane k - distance
  function automatic logic [LANES*WIDTH-1:0] rotate(input logic [LANES*WIDTH-1:0] value,
                                                    input int distance);
    logic [LANES*WIDTH-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      if (UP) result[lane*WIDTH +: WIDTH] = value[((lane - distance + LANES) % LANES)*WIDTH +: WIDTH];
      else    result[lane*WIDTH +: WIDTH] = value[((lane + distance) % LANES)*WIDTH +: WIDTH];
    end
    return result;
  endfunction

  // levels 1, 2, 4
  always_comb begin
    low[0] = din;
    for (int level = 0; level < 3; level++) begin
      low[level+1] = amount_lo[level] ? rotate(low[level], 1 << level) : low[level];
    end
  end

  always_ff @(posedge clk) begin
    mid_q <= low[3];
  end

  // levels 8, 16, 32
  always_comb begin
    high[0] = mid_q;
    for (int level = 0; level < HIGH_LEVELS; level++) begin
      high[level+1] = amount_hi[level] ? rotate(high[level], 8 << level) : high[level];
    end
  end

  always_ff @(posedge clk) begin
    dout <= high[HIGH_LEVELS];
  end

endmodule
