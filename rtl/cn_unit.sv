// ----------------------------------------------------------------------------
// cn_unit.sv
// Check-node unit: min-sum state and parity of two slots
// ----------------------------------------------------------------------------

module cn_unit (
  input  logic        clk,

  // old message stage
  input  logic        wrapped3,
  input  logic        slot_flip,
  input  logic        bank3,
  input  logic [4:0]  position3,
  output logic        old_sign,
  output logic [1:0]  old_magnitude,

  // update stage
  input  logic        update6,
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
  input  logic [19:0] load_planes,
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

  cn_state_t running_q [0:1];
  cn_state_t old_q     [0:1][0:1];
  logic [1:0] gather_parity_q;
  logic [1:0] parity_q;

  // slot pipeline
  logic slot3;
  logic slot4_q;
  logic slot5_q;
  logic slot6_q;
  logic slot7_q;

  always_comb begin
    slot3 = slot_flip ^ wrapped3;
  end

  always_ff @(posedge clk) begin
    slot4_q <= slot3;
    slot5_q <= slot4_q;
    slot6_q <= slot5_q;
    slot7_q <= slot6_q;
  end

  // old message without the edge sign
  cn_state_t old_state;

  always_comb begin
    old_state = old_q[bank3][slot3];
  end

  always_ff @(posedge clk) begin
    old_sign      <= old_state.sign;
    old_magnitude <= (position3 == old_state.index) ? old_state.min2 : old_state.min1;
  end

  // running update
  cn_state_t  current;
  cn_state_t  updated;
  logic [1:0] magnitude;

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

  always_ff @(posedge clk) begin
    if (update6) begin
      running_q[slot6_q]       <= updated;
      gather_parity_q[slot6_q] <= first6 ? old_decision : gather_parity_q[slot6_q] ^ old_decision;
    end
  end

  // new message
  always_comb begin
    new_sign      = current.sign ^ message[2];
    new_magnitude = (position6 == current.index) ? current.min2 : current.min1;
  end

  // exact parity of the layer
  always_ff @(posedge clk) begin
    if (gather_end) begin
      parity_q <= gather_parity_q;
    end else if (toggle7) begin
      parity_q[slot7_q] <= parity_q[slot7_q] ^ flip;
    end
  end

  assign parity = parity_q;

  // state planes
  always_comb begin
    for (int field = 0; field < 10; field++) begin
      for (int slot = 0; slot < 2; slot++) begin
        planes[2*field+slot] = running_q[slot][field];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int field = 0; field < 10; field++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (load_planes[2*field+slot]) old_q[load_bank][slot][field] <= load_bit;
      end
    end
  end

endmodule
