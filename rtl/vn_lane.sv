// ----------------------------------------------------------------------------
// vn_lane.sv
// Variable-node lane: extrinsic, map lookup, new sum
// ----------------------------------------------------------------------------

module vn_lane
  import kakapo_pkg::*;
(
  input  logic         clk,

  // extrinsic stage
  input  logic [3:0]   sum_in,
  input  logic [1:0]   channel_in,
  input  logic         old_sign,
  input  logic [1:0]   old_magnitude,
  input  logic         edge_sign,

  // map lookup stage
  input  logic [191:0] map,

  // update stage
  input  logic         new_sign,
  input  logic [1:0]   new_magnitude,

  output logic [2:0]   message,
  output logic         old_decision,
  output logic [3:0]   sum_out,
  output logic         flip
);

  logic [3:0] extrinsic_q;
  logic [1:0] channel5_q;
  logic       decision5_q;

  logic [3:0] extrinsic6_q;
  logic [1:0] channel6_q;
  logic       decision6_q;
  logic [2:0] message_q;

  logic [3:0] sum7_q;
  logic [1:0] channel7_q;
  logic       decision7_q;

  // old message and extrinsic
  // Both signs of the old message are worked out ahead, so the edge sign,
  // which comes late from its SRAM, only selects between them.
  logic signed [5:0] sum_wide;
  logic signed [5:0] magnitude_wide;
  logic [3:0]        if_positive;
  logic [3:0]        if_negative;

  always_comb begin
    sum_wide       = signed'({{2{sum_in[3]}}, sum_in});
    magnitude_wide = signed'({4'd0, old_magnitude});
    if_positive    = sat7(sum_wide - magnitude_wide);
    if_negative    = sat7(sum_wide + magnitude_wide);
  end

  always_ff @(posedge clk) begin
    extrinsic_q <= (old_sign ^ edge_sign) ? if_negative : if_positive;
    channel5_q  <= channel_in;
    decision5_q <= decide(sum_in, channel_in);
  end

  // map lookup
  // Written as two one-hot selects of eight, which maps to AND-OR cells far
  // more compactly than a 64-input multiplexer tree.
  logic [5:0] map_index;
  logic [7:0] row_select;
  logic [7:0] entry_select;
  logic [2:0] looked_up;

  always_comb begin
    map_index    = {channel5_q, extrinsic_q};
    row_select   = 8'd1 << map_index[5:3];
    entry_select = 8'd1 << map_index[2:0];
    looked_up    = '0;
    for (int row = 0; row < 8; row++) begin
      logic [2:0] row_entry;
      row_entry = '0;
      for (int entry = 0; entry < 8; entry++) begin
        row_entry = row_entry | ({3{entry_select[entry]}} & map[3*(8*row + entry) +: 3]);
      end
      looked_up = looked_up | ({3{row_select[row]}} & row_entry);
    end
  end

  always_ff @(posedge clk) begin
    message_q    <= looked_up;
    extrinsic6_q <= extrinsic_q;
    channel6_q   <= channel5_q;
    decision6_q  <= decision5_q;
  end

  assign message      = message_q;
  assign old_decision = decision6_q;

  // new sum
  logic signed [5:0] total;

  always_comb begin
    total = signed'({{2{extrinsic6_q[3]}}, extrinsic6_q}) + message_value(new_sign, new_magnitude);
  end

  always_ff @(posedge clk) begin
    sum7_q      <= sat7(total);
    channel7_q  <= channel6_q;
    decision7_q <= decision6_q;
  end

  // decision change
  assign sum_out = sum7_q;
  assign flip    = decide(sum7_q, channel7_q) ^ decision7_q;

endmodule
