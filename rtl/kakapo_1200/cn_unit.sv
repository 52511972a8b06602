// ----------------------------------------------------------------------------
// cn_unit.sv
// Check-node unit with gated state registers
// ----------------------------------------------------------------------------

module cn_unit (
  input  logic        clk,
  input  logic        gate_force,
  input  logic        scan_en,

  // slot and old index compare, one stage ahead
  input  logic        slot2,
  input  logic        bank2,
  input  logic [4:0]  position2,

  // old message stage
  input  logic        bank3,
  input  logic        visited3,
  output logic        old_sign,
  output logic [1:0]  old_magnitude,

  // running index compare and update slot, one stage ahead
  input  logic [4:0]  position5,
  input  logic        update5,

  // update stage
  input  logic        first6,
  input  logic [4:0]  position6,
  input  logic [2:0]  message,
  input  logic        old_decision,
  output logic        new_sign,
  output logic [1:0]  new_magnitude,

  // decision change stage
  input  logic        toggle7,
  input  logic        flip,

  // parity handover
  input  logic        gather_end,
  output logic [1:0]  parity,

  // state transfer, plane = 2 * field bit + slot
  output logic [19:0] planes,
  input  logic        load_shift,
  input  logic        load_bank,
  input  logic        load_bit
);

  // state fields {sign, index[4:0], min2[1:0], min1[1:0]}
  typedef struct packed {
    logic       sign;
    logic [4:0] index;
    logic [1:0] min2;
    logic [1:0] min1;
  } cn_state_t;

  // Packed, so that each slot and bank is a group of registers with its own
  // gate rather than a memory.
  cn_state_t [1:0]   running_q;
  logic [1:0][19:0]  old_planes_q;
  logic [1:0]  gather_parity_q;
  logic [1:0]  parity_q;

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------

  logic slot3_q;
  logic slot4_q;
  logic slot5_q;
  logic slot6_q;
  logic slot7_q;

  always_ff @(posedge clk) begin
    slot3_q <= slot2;
    slot4_q <= slot3_q;
    slot5_q <= slot4_q;
    slot6_q <= slot5_q;
    slot7_q <= slot6_q;
  end

  // --------------------------------------------------------------------------
  // Old message
  // --------------------------------------------------------------------------

  // The index compare is made a stage early against the old state, which
  // does not change while its layer runs, so the position broadcast does not
  // sit in front of the magnitude select.
  logic [19:0] old_early;
  logic [19:0] old_late;
  logic [4:0]  old_index;
  logic        old_negative;
  logic [1:0]  old_min1;
  logic [1:0]  old_min2;
  logic        old_match_q;

  // fields 4 to 8 are the index, 9 the sign, 2 and 3 min2, 0 and 1 min1
  always_comb begin
    old_early = old_planes_q[bank2];
    old_late  = old_planes_q[bank3];
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      old_index[bit_index] = old_early[2*(4 + bit_index) + int'(slot2)];
    end
    old_negative = old_late[18 + int'(slot3_q)];
    old_min2     = {old_late[6 + int'(slot3_q)], old_late[4 + int'(slot3_q)]};
    old_min1     = {old_late[2 + int'(slot3_q)], old_late[int'(slot3_q)]};
  end

  always_ff @(posedge clk) begin
    old_match_q <= position2 == old_index;
  end

  // zero on a first visit
  always_ff @(posedge clk) begin
    old_sign      <= old_negative;
    old_magnitude <= !visited3    ? 2'd0 :
                     old_match_q ? old_min2 : old_min1;
  end

  // --------------------------------------------------------------------------
  // Running update
  // --------------------------------------------------------------------------

  cn_state_t  current;
  cn_state_t  updated;
  logic [1:0] magnitude;
  logic [1:0] update6_q;

  // the update enable of each slot is decoded a stage early into local flops
  always_ff @(posedge clk) begin
    update6_q[0] <= update5 && !slot5_q;
    update6_q[1] <= update5 && slot5_q;
  end

  always_comb begin
    current   = running_q[slot6_q];
    magnitude = message[1:0];
    updated   = current;
    if (first6) begin
      updated.min1  = magnitude;
      updated.min2  = 2'd3;
      updated.index = 5'd0;
      updated.sign  = message[2];
    end else begin
      if (magnitude < current.min1) begin
        updated.min2  = current.min1;
        updated.min1  = magnitude;
        updated.index = position6;
      end else if (magnitude < current.min2) begin
        updated.min2 = magnitude;
      end
      updated.sign = current.sign ^ message[2];
    end
  end

  // Each slot's state is clocked only in the cycles that update it, so the
  // gate alone holds it.
  logic [1:0] clk_running;

  for (genvar slot = 0; slot < 2; slot++) begin : g_running
    leaf_gate u_gate (
      .clk     (clk),
      .en      (update6_q[slot] | gate_force),
      .test_en (scan_en),
      .gclk    (clk_running[slot])
    );

    always_ff @(posedge clk_running[slot]) begin
      running_q[slot]       <= updated;
      gather_parity_q[slot] <= first6 ? old_decision : gather_parity_q[slot] ^ old_decision;
    end
  end

  // --------------------------------------------------------------------------
  // New message
  // --------------------------------------------------------------------------

  // The index compare is made a stage early. The first scatter read reaches
  // that stage while the last gather update of the same slot may still be
  // in flight, so the compare takes the updated index in that case.
  logic [4:0] index_early;
  logic       new_match_q;

  always_comb begin
    if (update6_q[slot5_q]) index_early = updated.index;
    else                               index_early = running_q[slot5_q].index;
  end

  always_ff @(posedge clk) begin
    new_match_q <= position5 == index_early;
  end

  always_comb begin
    new_sign      = current.sign ^ message[2];
    new_magnitude = new_match_q ? current.min2 : current.min1;
  end

  // --------------------------------------------------------------------------
  // Parity and state transfer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (gather_end) begin
      parity_q <= gather_parity_q;
    end else if (toggle7) begin
      parity_q[slot7_q] <= parity_q[slot7_q] ^ flip;
    end
  end

  assign parity = parity_q;

  always_comb begin
    for (int field = 0; field < 10; field++) begin
      for (int slot = 0; slot < 2; slot++) begin
        planes[2*field+slot] = running_q[slot][field];
      end
    end
  end

  // planes arrive in order, so the first one ends up in bit 0
  logic [1:0] clk_planes;

  for (genvar bank = 0; bank < 2; bank++) begin : g_planes
    leaf_gate u_gate (
      .clk     (clk),
      .en      ((load_shift && load_bank == 1'(bank)) | gate_force),
      .test_en (scan_en),
      .gclk    (clk_planes[bank])
    );

    always_ff @(posedge clk_planes[bank]) begin
      old_planes_q[bank] <= {load_bit, old_planes_q[bank][19:1]};
    end
  end

endmodule
