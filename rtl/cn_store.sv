// ----------------------------------------------------------------------------
// cn_store.sv
// Bit-plane transfer of check-node state
// ----------------------------------------------------------------------------

module cn_store #(
  parameter int LANES = 64
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [2:0]         layer,
  input  logic               load,
  output logic               busy,

  // CN state SRAM
  output logic               rd_en,
  output logic [7:0]         rd_addr,
  input  logic [LANES-1:0]   rd_data,
  output logic               wr_en,
  output logic [7:0]         wr_addr,
  output logic [LANES-1:0]   wr_data,

  // check-node units
  input  logic [LANES*20-1:0] planes,
  output logic               load_shift,
  output logic               load_bank,
  output logic [LANES-1:0]   load_bits
);

  localparam int PLANES = 20;

  // Step 1..20 reads the next layer's old state, step 21..40 writes this
  // layer's final state. Step 0 is the first scatter read of the layer.
  logic [5:0] step_q;
  logic [2:0] layer_q;
  logic       load_q;
  logic [5:0] next_step;

  always_comb begin
    if (start)                     next_step = 6'd1;
    else if (step_q == 6'd0)       next_step = 6'd0;
    else if (step_q == 6'd40)      next_step = 6'd0;
    else                           next_step = step_q + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= next_step;
    end
  end

  assign busy = step_q != 6'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      layer_q <= layer;
      load_q  <= load;
    end
  end

  // reads
  logic [2:0] load_layer;
  logic [4:0] read_plane;
  logic       read_step;

  always_comb begin
    load_layer = start ? layer + 3'd1 : layer_q + 3'd1;
    read_step  = next_step >= 6'd1 && next_step <= 6'd20;
    read_plane = 5'(next_step - 6'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= read_step && (start ? load : load_q);
    end
  end

  logic bank_q;

  always_ff @(posedge clk) begin
    rd_addr <= 8'(8'd20 * load_layer) + 8'(read_plane);
  end

  always_ff @(posedge clk) begin
    if (start) bank_q <= !layer[0];
  end

  assign load_bank = bank_q;

  logic pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q  <= 1'b0;
      load_shift <= 1'b0;
    end else begin
      pending_q  <= rd_en;
      load_shift <= pending_q;
    end
  end

  always_ff @(posedge clk) begin
    load_bits <= rd_data;
  end

  // writes
  logic [19:0] select_q;
  logic        select_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q       <= '0;
      select_valid_q <= 1'b0;
    end else begin
      select_q       <= '0;
      select_valid_q <= 1'b0;
      if (next_step >= 6'd20 && next_step <= 6'd39) begin
        select_q[5'(next_step - 6'd20)] <= 1'b1;
        select_valid_q              <= 1'b1;
      end
    end
  end

  logic [LANES-1:0] plane_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      plane_word[lane] = |(planes[lane*PLANES +: PLANES] & select_q);
    end
  end

  logic [4:0] select_index;

  always_comb begin
    select_index = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (select_q[plane]) select_index = 5'(plane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= select_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= plane_word;
    wr_addr <= 8'(8'd20 * layer_q) + 8'(select_index);
  end

endmodule
