// ----------------------------------------------------------------------------
// syndrome.sv
// Exact syndrome and its weight, gated rows
// ----------------------------------------------------------------------------

module syndrome
  import kakapo_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic                 clk,
  input  logic                 clk_count,
  input  logic                 rst_n,
  input  logic                 gate_force,
  input  logic                 scan_en,

  // own layer
  input  logic                 scatter_end,
  input  logic [2:0]           scatter_layer,
  input  logic [2*LANES-1:0]   parity_in,

  // earlier layers, variable order
  input  logic [LANES-1:0]     flips,
  input  logic [2:0]           lo_a,
  input  logic [2:0]           lo_b,
  input  logic [2:0]           hi_a,
  input  logic [2:0]           hi_b,
  input  logic                 correct_valid,
  input  logic                 correct_half,
  input  logic [1:0]           correct_enable,
  input  logic [2:0]           layer_a,
  input  logic [2:0]           layer_b,
  input  logic [6:0]           shift_a,
  input  logic [6:0]           shift_b,
  input  logic                 iteration_end,

  output logic [10:0]          weight,
  output logic                 weight_valid,
  output logic                 counting
);

  localparam int CHECKS = 2 * LANES;

  // --------------------------------------------------------------------------
  // Correction rotators
  // --------------------------------------------------------------------------

  logic [LANES-1:0] rotated_a;
  logic [LANES-1:0] rotated_b;

  cyc_shift #(
    .LANES (LANES),
    .WIDTH (1),
    .UP    (1'b1)
  ) u_rotate_a (
    .clk       (clk),
    .din       (flips),
    .amount_lo (lo_a),
    .amount_hi (hi_a),
    .dout      (rotated_a)
  );

  cyc_shift #(
    .LANES (LANES),
    .WIDTH (1),
    .UP    (1'b1)
  ) u_rotate_b (
    .clk       (clk),
    .din       (flips),
    .amount_lo (lo_b),
    .amount_hi (hi_b),
    .dout      (rotated_b)
  );

  // --------------------------------------------------------------------------
  // Parity rows
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0][CHECKS-1:0] parity_q;
  logic [CHECKS-1:0] toggle   [0:LAYERS-1];
  logic [LAYERS-1:0] row_own;
  logic [LAYERS-1:0] row_correct;
  logic [CHECKS-1:0] hits_a;
  logic [CHECKS-1:0] hits_b;

  // check of lane m in the other layer is 64 * slot + m
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic slot_a;
      logic slot_b;
      slot_a = correct_half ^ shift_a[6] ^ (6'(lane) < shift_a[5:0]);
      slot_b = correct_half ^ shift_b[6] ^ (6'(lane) < shift_b[5:0]);
      hits_a[lane]         = rotated_a[lane] && !slot_a;
      hits_a[LANES + lane] = rotated_a[lane] && slot_a;
      hits_b[lane]         = rotated_b[lane] && !slot_b;
      hits_b[LANES + lane] = rotated_b[lane] && slot_b;
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      toggle[layer] = '0;
      if (correct_valid && correct_enable[0] && layer_a == 3'(layer)) toggle[layer] = toggle[layer] | hits_a;
      if (correct_valid && correct_enable[1] && layer_b == 3'(layer)) toggle[layer] = toggle[layer] | hits_b;
      row_own[layer]     = scatter_end && scatter_layer == 3'(layer);
      row_correct[layer] = correct_valid && ((correct_enable[0] && layer_a == 3'(layer)) ||
                                             (correct_enable[1] && layer_b == 3'(layer)));
    end
  end

  logic [CHECKS-1:0] own_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      own_row[lane]         = parity_in[2*lane];
      own_row[LANES + lane] = parity_in[2*lane+1];
    end
  end

  // A row is clocked only when its own layer ends or a correction reaches
  // it. It takes the new parity unless it is corrected, so the gate alone
  // holds it.
  logic [LAYERS-1:0] clk_rows;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_rows
    leaf_gate u_gate (
      .clk     (clk),
      .en      (row_own[layer] | row_correct[layer] | gate_force),
      .test_en (scan_en),
      .gclk    (clk_rows[layer])
    );

    always_ff @(posedge clk_rows[layer]) begin
      parity_q[layer] <= (row_correct[layer] && !row_own[layer]) ? parity_q[layer] ^ toggle[layer] : own_row;
    end
  end

  // --------------------------------------------------------------------------
  // Weight
  // --------------------------------------------------------------------------

  localparam int GROUPS = LAYERS * CHECKS / 16;

  logic [3:0]  count_q;
  logic [4:0]  group_q [0:GROUPS-1];
  logic [7:0]  block_q [0:GROUPS/8-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= {count_q[2:0], iteration_end};
    end
  end

  // balanced adder trees
  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [1:0] pair [0:7];
    logic [2:0] quad [0:3];
    logic [3:0] octet [0:1];
    for (int index = 0; index < 8; index++) pair[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index+1]};
    for (int index = 0; index < 4; index++) quad[index] = {1'b0, pair[2*index]} + {1'b0, pair[2*index+1]};
    for (int index = 0; index < 2; index++) octet[index] = {1'b0, quad[2*index]} + {1'b0, quad[2*index+1]};
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  function automatic logic [7:0] sum8(input logic [39:0] counts);
    logic [5:0] pair [0:3];
    logic [6:0] quad [0:1];
    for (int index = 0; index < 4; index++) pair[index] = {1'b0, counts[10*index +: 5]} + {1'b0, counts[10*index+5 +: 5]};
    for (int index = 0; index < 2; index++) quad[index] = {1'b0, pair[2*index]} + {1'b0, pair[2*index+1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  function automatic logic [10:0] sum_blocks(input logic [63:0] counts);
    logic [8:0]  pair [0:3];
    logic [9:0]  quad [0:1];
    for (int index = 0; index < 4; index++) pair[index] = {1'b0, counts[16*index +: 8]} + {1'b0, counts[16*index+8 +: 8]};
    for (int index = 0; index < 2; index++) quad[index] = {1'b0, pair[2*index]} + {1'b0, pair[2*index+1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  logic [LAYERS*CHECKS-1:0] all_checks;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) all_checks[layer*CHECKS +: CHECKS] = parity_q[layer];
  end

  // The three adder stages run on a clock that is gated in the top to the
  // three cycles after the last correction. The rows hold still through
  // those cycles, so each stage is right by the time the next one takes it.
  assign counting = |count_q[2:0];

  always_ff @(posedge clk_count) begin
    for (int group = 0; group < GROUPS; group++) group_q[group] <= ones16(all_checks[16*group +: 16]);
  end

  always_ff @(posedge clk_count) begin
    for (int block = 0; block < GROUPS/8; block++) begin
      block_q[block] <= sum8({group_q[8*block+7], group_q[8*block+6], group_q[8*block+5], group_q[8*block+4],
                              group_q[8*block+3], group_q[8*block+2], group_q[8*block+1], group_q[8*block]});
    end
  end

  always_ff @(posedge clk_count) begin
    weight <= sum_blocks({block_q[7], block_q[6], block_q[5], block_q[4],
                          block_q[3], block_q[2], block_q[1], block_q[0]});
  end

  assign weight_valid = count_q[3];

endmodule
