// ----------------------------------------------------------------------------
// layer_seq.sv
// Layer schedule, read pipeline and sum scoreboard
// ----------------------------------------------------------------------------

module layer_seq
  import kakapo_pkg::*;
(
  input  logic        clk,
  input  logic        clk_pipe,
  input  logic        rst_n,

  // round control
  input  logic        start,
  input  logic        snap_pending,
  input  logic        iteration_go,
  input  logic        iteration_stop,
  output logic        active,

  // sums and channel values
  output logic [2:0]  sum_rd_en,
  output logic [5:0]  sum_rd_addr,
  output logic        ch_rd_en,
  output logic [7:0]  ch_rd_addr,
  output logic [2:0]  sum_wr_en,
  output logic [5:0]  sum_wr_addr,
  output logic        sum_wr_scatter,

  // edge signs
  output logic [1:0]  es_rd_en,
  output logic [7:0]  es_rd_addr,
  output logic [1:0]  es_wr_en,
  output logic [7:0]  es_wr_addr,
  output logic        es_half4,

  // snapshot
  output logic        snap_take,
  output logic        snap_wr_en,
  output logic [7:0]  snap_wr_addr,

  // shifters
  output logic [2:0]  forward_lo,
  output logic [2:0]  forward_hi,
  output logic [2:0]  backward_lo,
  output logic [2:0]  backward_hi,

  // lanes and check-node units
  output logic [63:0] slot2,
  output logic        bank2,
  output logic [4:0]  position2,
  output logic        bank3,
  output logic        visited3,
  output logic [4:0]  position5,
  output logic        update5,
  output logic        first6,
  output logic [4:0]  position6,
  output logic        toggle7,
  output logic        gather_end,

  // state transfer
  output logic        transfer_start,
  output logic [2:0]  transfer_layer,
  output logic        transfer_load,

  // syndrome
  output logic        scatter_end,
  output logic [2:0]  scatter_layer,
  output logic [2:0]  syndrome_lo_a,
  output logic [2:0]  syndrome_lo_b,
  output logic [2:0]  syndrome_hi_a,
  output logic [2:0]  syndrome_hi_b,
  output logic        correct_valid,
  output logic        correct_half,
  output logic [1:0]  correct_enable,
  output logic [2:0]  correct_layer_a,
  output logic [2:0]  correct_layer_b,
  output logic [6:0]  correct_shift_a,
  output logic [6:0]  correct_shift_b,
  output logic        iteration_end
);

  // --------------------------------------------------------------------------
  // Read descriptor
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       scatter;
    logic       first;
    logic       last;
    logic       iteration_last;
    logic [2:0] layer;
    logic [4:0] position;
    logic       half;
    logic [5:0] rotate;
    logic       slot_flip;
    logic [1:0] bank;
    logic [5:0] sum_addr;
    logic [7:0] ch_addr;
    logic [7:0] es_addr;
    logic       first_layer;
    logic       visited;
    logic       snap;
  } read_t;

  typedef struct packed {
    logic       valid;
    logic       half;
    logic       iteration_last;
    logic [1:0] enable;
    logic [2:0] layer_a;
    logic [2:0] layer_b;
    logic [6:0] shift_a;
    logic [6:0] shift_b;
  } correct_t;

  // --------------------------------------------------------------------------
  // Code table lookups
  // --------------------------------------------------------------------------

  // The tables are re-indexed by {layer, position}, so a lookup needs no
  // adder in front of it.
  function automatic logic [255:0][6:0] by_position7(input logic [255:0][6:0] table_in);
    logic [255:0][6:0] result;
    result = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        result[32*layer + position] = table_in[POSITIONS*layer + position];
      end
    end
    return result;
  endfunction

  function automatic logic [255:0][2:0] by_position3(input logic [255:0][2:0] table_in);
    logic [255:0][2:0] result;
    result = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        result[32*layer + position] = table_in[POSITIONS*layer + position];
      end
    end
    return result;
  endfunction

  function automatic logic [255:0][1:0] by_position2(input logic [255:0][1:0] table_in);
    logic [255:0][1:0] result;
    result = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        result[32*layer + position] = table_in[POSITIONS*layer + position];
      end
    end
    return result;
  endfunction

  function automatic logic [255:0] by_position1(input logic [255:0][0:0] table_in);
    logic [255:0] result;
    result = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        result[32*layer + position] = table_in[POSITIONS*layer + position][0];
      end
    end
    return result;
  endfunction

  localparam logic [255:0][6:0] COLUMN_AT      = by_position7(kakapo_code_pkg::SLOT_COLUMN);
  localparam logic [255:0][6:0] SHIFT_AT       = by_position7(kakapo_code_pkg::SLOT_SHIFT);
  localparam logic [255:0][1:0] BANK_AT        = by_position2(kakapo_code_pkg::SLOT_BANK);
  localparam logic [255:0]      FIRST_AT       = by_position1(kakapo_code_pkg::SLOT_FIRST);
  localparam logic [255:0][2:0] OTHER_LAYER_A  = by_position3(kakapo_code_pkg::SLOT_OTHER_LAYER0);
  localparam logic [255:0][6:0] OTHER_SHIFT_A  = by_position7(kakapo_code_pkg::SLOT_OTHER_SHIFT0);
  localparam logic [255:0][2:0] OTHER_LAYER_B  = by_position3(kakapo_code_pkg::SLOT_OTHER_LAYER1);
  localparam logic [255:0][6:0] OTHER_SHIFT_B  = by_position7(kakapo_code_pkg::SLOT_OTHER_SHIFT1);

  function automatic read_t describe(input logic [2:0] layer, input logic scatter,
                                     input logic [4:0] position, input logic half);
    read_t      result;
    logic [7:0] at;
    logic [6:0] column;
    logic [6:0] shift;
    at     = {layer, position};
    column = COLUMN_AT[at];
    shift  = SHIFT_AT[at];
    result                = '0;
    result.valid          = 1'b1;
    result.scatter        = scatter;
    result.first          = position == 5'd0;
    result.last           = (position == 5'(POSITIONS - 1)) && half;
    result.iteration_last = result.last && scatter && (layer == 3'(LAYERS - 1));
    result.layer          = layer;
    result.position       = position;
    result.half           = half;
    result.rotate         = shift[5:0];
    result.slot_flip      = half ^ shift[6];
    result.bank           = BANK_AT[at];
    result.sum_addr       = {5'(column / 7'd3), half};
    result.ch_addr        = {column, half};
    result.es_addr        = 8'(POSITIONS * int'(layer) + int'(position));
    result.first_layer    = FIRST_AT[at];
    return result;
  endfunction

  function automatic correct_t describe_others(input logic valid, input logic scatter,
                                               input logic iteration_last, input logic half,
                                               input logic [2:0] layer, input logic [4:0] position);
    correct_t   result;
    logic [7:0] at;
    logic [2:0] layer_a;
    logic [2:0] layer_b;
    at      = {layer, position};
    layer_a = OTHER_LAYER_A[at];
    layer_b = OTHER_LAYER_B[at];
    result                = '0;
    result.valid          = valid && scatter;
    result.half           = half;
    result.iteration_last = valid && iteration_last;
    result.enable[0]      = layer_a < layer;
    result.enable[1]      = layer_b < layer;
    result.layer_a        = layer_a;
    result.layer_b        = layer_b;
    result.shift_a        = OTHER_SHIFT_A[at];
    result.shift_b        = OTHER_SHIFT_B[at];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Schedule counters
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    WAIT
  } state_t;

  state_t state_q;

  logic [2:0] count_layer_q;
  logic       count_scatter_q;
  logic [4:0] count_position_q;
  logic       count_half_q;

  read_t next_q;
  logic  advance;
  logic  issue;
  logic  stall;

  assign advance = issue || !next_q.valid;

  always_ff @(posedge clk_pipe) begin
    if (!rst_n || start) begin
      count_layer_q    <= '0;
      count_scatter_q  <= 1'b0;
      count_position_q <= '0;
      count_half_q     <= 1'b0;
    end else if (advance && state_q != IDLE) begin
      count_half_q <= !count_half_q;
      if (count_half_q) begin
        if (count_position_q == 5'(POSITIONS - 1)) begin
          count_position_q <= '0;
          count_scatter_q  <= !count_scatter_q;
          if (count_scatter_q) count_layer_q <= count_layer_q + 3'd1;
        end else begin
          count_position_q <= count_position_q + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (advance && state_q != IDLE) next_q <= describe(count_layer_q, count_scatter_q, count_position_q, count_half_q);
    if (!rst_n || start) next_q.valid <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Issue state
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0] visited_q;
  read_t             issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        RUN:  if (issue && next_q.iteration_last) state_q <= WAIT;
        WAIT: begin
          if (iteration_stop)    state_q <= IDLE;
          else if (iteration_go) state_q <= RUN;
        end
        default: if (start) state_q <= RUN;
      endcase
    end
  end

  assign issue = next_q.valid && !stall &&
                 ((state_q == RUN) || (state_q == WAIT && iteration_go));

  always_ff @(posedge clk_pipe) begin
    if (!rst_n || start) begin
      visited_q <= '0;
    end else if (issue && next_q.scatter && next_q.last) begin
      visited_q[next_q.layer] <= 1'b1;
    end
  end

  always_comb begin
    issued         = next_q;
    issued.valid   = issue;
    issued.visited = visited_q[next_q.layer];
  end

  assign active = state_q != IDLE;

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // stage k holds the read issued k cycles earlier
  localparam int DEPTH = 8;

  read_t    pipe_q [0:DEPTH];
  correct_t others_q [8:10];

  // only the flags are reset, the fields behind them are don't-care
  always_ff @(posedge clk_pipe) begin
    pipe_q[0] <= issued;
    for (int stage = 1; stage <= DEPTH; stage++) pipe_q[stage] <= pipe_q[stage-1];
    pipe_q[1].snap <= pipe_q[0].valid && !pipe_q[0].scatter && pipe_q[0].first_layer && snap_pending;
    if (!rst_n) begin
      for (int stage = 0; stage <= DEPTH; stage++) begin
        pipe_q[stage].valid <= 1'b0;
        pipe_q[stage].snap  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    others_q[8]  <= describe_others(pipe_q[7].valid, pipe_q[7].scatter, pipe_q[7].iteration_last,
                                    pipe_q[7].half, pipe_q[7].layer, pipe_q[7].position);
    others_q[9]  <= others_q[8];
    others_q[10] <= others_q[9];
    if (!rst_n) begin
      for (int stage = 8; stage <= 10; stage++) begin
        others_q[stage].valid          <= 1'b0;
        others_q[stage].iteration_last <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // A sum word read by the scatter phase is written 8 cycles later, so a
  // read of the same word in between must wait. Once a stall starts it lasts
  // at least 4 cycles, because a shorter one puts a read and a pending write
  // in one sum bank or one edge-sign bank.
  logic       hazard;
  logic [2:0] stall_count_q;

  always_comb begin
    hazard = 1'b0;
    for (int stage = 0; stage < DEPTH; stage++) begin
      if (pipe_q[stage].valid && pipe_q[stage].scatter &&
          pipe_q[stage].bank == next_q.bank && pipe_q[stage].sum_addr == next_q.sum_addr) begin
        hazard = 1'b1;
      end
    end
  end

  assign stall = hazard || (stall_count_q != 3'd0 && stall_count_q < 3'd4);

  always_ff @(posedge clk_pipe) begin
    if (!rst_n || !next_q.valid) begin
      stall_count_q <= '0;
    end else if (stall && (state_q == RUN)) begin
      if (stall_count_q < 3'd4) stall_count_q <= stall_count_q + 3'd1;
    end else begin
      stall_count_q <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage outputs
  // --------------------------------------------------------------------------

  // the write flag has a flop of its own because it selects all 256 bits
  // of the write data in front of the sum SRAMs
  always_ff @(posedge clk_pipe) begin
    if (!rst_n) sum_wr_scatter <= 1'b0;
    else        sum_wr_scatter <= pipe_q[7].valid && pipe_q[7].scatter;
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      sum_rd_en[bank] = pipe_q[0].valid && pipe_q[0].bank == 2'(bank);
      sum_wr_en[bank] = sum_wr_scatter && pipe_q[8].bank == 2'(bank);
    end
  end

  assign sum_rd_addr = pipe_q[0].sum_addr;
  assign ch_rd_en    = pipe_q[0].valid;
  assign ch_rd_addr  = pipe_q[0].ch_addr;
  assign sum_wr_addr = pipe_q[8].sum_addr;

  assign snap_take    = pipe_q[1].snap;
  assign snap_wr_en   = pipe_q[2].snap;
  assign snap_wr_addr = pipe_q[2].ch_addr;

  assign es_rd_en[0] = pipe_q[2].valid && pipe_q[2].visited && !pipe_q[2].half;
  assign es_rd_en[1] = pipe_q[2].valid && pipe_q[2].visited && pipe_q[2].half;
  assign es_rd_addr  = pipe_q[2].es_addr;
  assign es_half4    = pipe_q[3].half;
  assign es_wr_en[0] = pipe_q[5].valid && pipe_q[5].scatter && !pipe_q[5].half;
  assign es_wr_en[1] = pipe_q[5].valid && pipe_q[5].scatter && pipe_q[5].half;
  assign es_wr_addr  = pipe_q[5].es_addr;

  assign forward_lo  = pipe_q[1].rotate[2:0];
  assign forward_hi  = pipe_q[2].rotate[5:3];
  assign backward_lo = pipe_q[6].rotate[2:0];
  assign backward_hi = pipe_q[7].rotate[5:3];

  // Each lane's slot is decoded a stage early into a flop of its own. Lanes
  // below the rotate amount received the wrapped part of the half word.
  always_ff @(posedge clk_pipe) begin
    slot2 <= {64{pipe_q[0].slot_flip}} ^ ~({64{1'b1}} << pipe_q[0].rotate);
  end

  assign bank3      = pipe_q[2].layer[0];
  assign bank2      = pipe_q[1].layer[0];
  assign position2  = pipe_q[1].position;
  assign visited3   = pipe_q[2].visited;
  assign update5    = pipe_q[4].valid && !pipe_q[4].scatter;
  assign position5  = pipe_q[4].position;
  assign first6     = pipe_q[5].first;
  assign position6  = pipe_q[5].position;
  assign toggle7    = pipe_q[6].valid && pipe_q[6].scatter;
  assign gather_end = pipe_q[6].valid && !pipe_q[6].scatter && pipe_q[6].last;

  assign transfer_start = pipe_q[0].valid && pipe_q[0].scatter && pipe_q[0].first && !pipe_q[0].half;
  assign transfer_layer = pipe_q[0].layer;
  assign transfer_load  = visited_q[pipe_q[0].layer + 3'd1];

  assign scatter_end   = pipe_q[7].valid && pipe_q[7].scatter && pipe_q[7].last;
  assign scatter_layer = pipe_q[7].layer;

  assign syndrome_lo_a   = others_q[8].shift_a[2:0];
  assign syndrome_lo_b   = others_q[8].shift_b[2:0];
  assign syndrome_hi_a   = others_q[9].shift_a[5:3];
  assign syndrome_hi_b   = others_q[9].shift_b[5:3];
  assign correct_valid   = others_q[10].valid;
  assign correct_half    = others_q[10].half;
  assign correct_enable  = others_q[10].enable;
  assign correct_layer_a = others_q[10].layer_a;
  assign correct_layer_b = others_q[10].layer_b;
  assign correct_shift_a = others_q[10].shift_a;
  assign correct_shift_b = others_q[10].shift_b;
  assign iteration_end   = others_q[10].iteration_last;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // checks start with the first reset, so a random start trips none
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // a stall starts only at the first half of a circulant
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && state_q == RUN && next_q.valid && hazard && stall_count_q == 3'd0) begin
      stall_at_circulant: assert (!next_q.half && !next_q.scatter)
        else $error("layer_seq: stall inside a circulant or a scatter phase");
    end
  end

  // a read never meets a pending write of its word
  logic read_of_pending;

  always_comb begin
    read_of_pending = 1'b0;
    for (int stage = 1; stage <= DEPTH; stage++) begin
      if (pipe_q[0].valid && pipe_q[stage].valid && pipe_q[stage].scatter &&
          pipe_q[stage].bank == pipe_q[0].bank && pipe_q[stage].sum_addr == pipe_q[0].sum_addr) begin
        read_of_pending = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (checks_on && rst_n) begin
      no_pending_write: assert (!read_of_pending)
        else $error("layer_seq: read of a sum word with a pending write");
    end
  end

  // a stall lasts zero or at least four cycles
  logic [2:0] gap_q;

  always_ff @(posedge clk_pipe) begin
    if (!rst_n || state_q != RUN) begin
      gap_q <= '0;
    end else if (!issue && next_q.valid) begin
      if (gap_q != 3'd7) gap_q <= gap_q + 3'd1;
    end else begin
      gap_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n && state_q == RUN && issue) begin
      stall_length: assert (gap_q == 3'd0 || gap_q >= 3'd4)
        else $error("layer_seq: stall of %0d cycles", gap_q);
    end
  end

endmodule
