// ----------------------------------------------------------------------------
// round_seq.sv
// Rounds, map loads, restart and commit passes, status
// ----------------------------------------------------------------------------

module round_seq
  import kakapo_pkg::*;
(
  input  logic         clk,
  input  logic         clk_word,
  input  logic         rst_n,

  // word flow
  input  logic         load_done,
  input  logic         out_done,
  output logic         out_start,
  output logic         out_from_snapshot,
  output logic [63:0]  status,
  output logic         decoding,
  output logic         unloading,

  // map SRAM and ring writes
  output logic         map_rd_en,
  output logic [5:0]   map_rd_addr,
  input  logic [10:0]  map_control,
  output logic         map_wr_en,
  output logic [5:0]   map_wr_addr,
  input  logic         map_wr_req,
  input  logic [5:0]   map_wr_row,
  output logic         map_wr_done,
  output logic         map_capture,
  output logic         map_spread,

  // layer schedule
  output logic         layer_start,
  output logic         snap_pending,
  output logic         iteration_go,
  output logic         iteration_stop,
  input  logic [10:0]  weight,
  input  logic         weight_valid,

  // passes over the word
  output logic [2:0]   sum_rd_en,
  output logic [5:0]   sum_rd_addr,
  output logic         ch_rd_en,
  output logic [7:0]   ch_rd_addr,
  output logic [2:0]   sum_wr_en,
  output logic [5:0]   sum_wr_addr,
  output logic [255:0] sum_wr_data,
  output logic         snap_rd_en,
  output logic [7:0]   snap_rd_addr,
  output logic         snap_wr_en,
  output logic [7:0]   snap_wr_addr,
  output logic         decide_take,
  output logic         decide_from_snapshot,
  input  logic [63:0]  decisions
);

  typedef enum logic [3:0] {
    IDLE,
    MAP_READ,
    MAP_CAPTURE,
    MAP_SPREAD,
    RESTART,
    DECODE,
    COMMIT,
    ROUND_END,
    OUTPUT,
    FINISH
  } state_t;

  state_t state_q;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Round control fields
  // --------------------------------------------------------------------------

  logic [3:0]  round_q;
  logic [5:0]  limit_q;
  logic        restart_q;
  logic [2:0]  strength_q;
  logic        last_q;

  logic [5:0]  iteration_q;
  logic [9:0]  total_q;
  logic [10:0] best_q;
  logic        converged_q;
  logic        pass_done;

  always_ff @(posedge clk_word) begin
    if (state_q == MAP_CAPTURE) begin
      limit_q    <= (map_control[5:0] == 6'd0) ? 6'd1 : map_control[5:0];
      restart_q  <= map_control[6];
      strength_q <= map_control[9:7];
      last_q     <= map_control[10];
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic final_iteration;
  logic weight_zero;
  logic stop;

  assign final_iteration = (iteration_q + 6'd1) == limit_q;
  assign weight_zero     = weight == 11'd0;
  assign stop            = weight_zero || final_iteration;

  assign iteration_go   = weight_valid && !stop;
  assign iteration_stop = weight_valid && stop;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:        if (load_done) state_next = MAP_READ;
      MAP_READ:    state_next = MAP_CAPTURE;
      MAP_CAPTURE: state_next = MAP_SPREAD;
      MAP_SPREAD:  state_next = (round_q == 4'd0) ? DECODE : RESTART;
      RESTART:     if (pass_done) state_next = DECODE;
      DECODE:      if (iteration_stop) state_next = weight_zero ? OUTPUT : (weight < best_q ? COMMIT : ROUND_END);
      COMMIT:      if (pass_done) state_next = ROUND_END;
      ROUND_END:   state_next = (last_q || round_q == 4'd15) ? OUTPUT : MAP_READ;
      OUTPUT:      state_next = FINISH;
      default:     if (out_done) state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) state_q <= IDLE;
    else        state_q <= state_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q == IDLE) begin
      round_q <= '0;
    end else if (state_q == ROUND_END && state_next == MAP_READ) begin
      round_q <= round_q + 4'd1;
    end
  end

  // layer schedule starts in the cycle after the maps are in place or the
  // restart pass has written its last sum
  logic start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) start_q <= 1'b0;
    else        start_q <= state_q != DECODE && state_next == DECODE;
  end

  assign layer_start = start_q;
  assign decoding    = state_q != IDLE;
  assign unloading   = state_q == OUTPUT || state_q == FINISH;

  // --------------------------------------------------------------------------
  // Iterations, best weight, snapshot
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_word) begin
    if (state_q == IDLE) begin
      total_q     <= '0;
      best_q      <= 11'd1025;
      converged_q <= 1'b0;
    end else if (weight_valid) begin
      total_q     <= total_q + 10'd1;
      converged_q <= weight_zero;
      if (weight < best_q) best_q <= weight;
    end
  end

  always_ff @(posedge clk_word) begin
    if (state_q == MAP_READ) begin
      iteration_q <= '0;
    end else if (weight_valid) begin
      iteration_q <= iteration_q + 6'd1;
    end
  end

  always_ff @(posedge clk_word) begin
    if (!rst_n || state_q == MAP_READ) begin
      snap_pending <= 1'b0;
    end else if (weight_valid) begin
      snap_pending <= !weight_zero && weight < best_q;
    end
  end

  // --------------------------------------------------------------------------
  // Map SRAM
  // --------------------------------------------------------------------------

  // The round's map read has priority. A ring write waits for a cycle in
  // which no read is due and is not repeated while its request is still
  // seen high in the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_rd_en <= 1'b0;
      map_wr_en <= 1'b0;
    end else begin
      map_rd_en <= state_next == MAP_READ && state_q != MAP_READ;
      map_wr_en <= map_wr_req && !map_wr_en && !(state_next == MAP_READ && state_q != MAP_READ);
    end
  end

  always_ff @(posedge clk) begin
    map_rd_addr <= {2'b00, state_next == MAP_READ && state_q == ROUND_END ? round_q + 4'd1 : round_q};
    map_wr_addr <= map_wr_row;
  end

  assign map_wr_done = map_wr_en;
  assign map_capture = state_q == MAP_CAPTURE;
  assign map_spread  = state_q == MAP_SPREAD;

  // --------------------------------------------------------------------------
  // Restart and commit passes
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [7:0] beat;
    logic [1:0] bank;
    logic [5:0] sum_addr;
  } step_t;

  step_t step_q [0:2];
  step_t step_next;
  logic  pass_active;
  logic  pass_commit;
  logic  pass_snapshot;
  logic  pass_started_q;

  assign pass_active   = state_q == RESTART || state_q == COMMIT;
  assign pass_commit   = state_q == COMMIT;
  assign pass_snapshot = restart_q;

  always_comb begin
    step_next = step_q[0];
    if (!step_q[0].valid) begin
      step_next.valid    = pass_active && !pass_started_q;
      step_next.beat     = '0;
      step_next.bank     = '0;
      step_next.sum_addr = '0;
    end else if (step_q[0].beat == 8'(BEATS - 1)) begin
      step_next.valid = 1'b0;
    end else begin
      step_next.beat = step_q[0].beat + 8'd1;
      if (step_q[0].beat[0]) begin
        step_next.sum_addr[0] = 1'b0;
        if (step_q[0].bank == 2'd2) begin
          step_next.bank          = 2'd0;
          step_next.sum_addr[5:1] = step_q[0].sum_addr[5:1] + 5'd1;
        end else begin
          step_next.bank = step_q[0].bank + 2'd1;
        end
      end else begin
        step_next.sum_addr[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_word) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) step_q[stage] <= '0;
      pass_started_q <= 1'b0;
    end else begin
      step_q[0] <= step_next;
      step_q[1] <= step_q[0];
      step_q[2] <= step_q[1];
      pass_started_q <= pass_active && (pass_started_q || step_q[0].valid);
    end
  end

  assign pass_done = pass_started_q && !step_q[0].valid && !step_q[1].valid && !step_q[2].valid;

  logic use_snapshot;
  logic zero_restart;

  assign use_snapshot = state_q == RESTART && pass_snapshot;
  assign zero_restart = state_q == RESTART && !pass_snapshot;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      sum_rd_en[bank] = pass_commit && step_q[0].valid && step_q[0].bank == 2'(bank);
      sum_wr_en[bank] = (zero_restart && step_q[0].valid && step_q[0].bank == 2'(bank)) ||
                        (use_snapshot && step_q[2].valid && step_q[2].bank == 2'(bank));
    end
  end

  assign sum_rd_addr  = step_q[0].sum_addr;
  assign ch_rd_en     = pass_commit && step_q[0].valid;
  assign ch_rd_addr   = step_q[0].beat;
  assign sum_wr_addr  = use_snapshot ? step_q[2].sum_addr : step_q[0].sum_addr;
  assign snap_rd_en   = use_snapshot && step_q[0].valid;
  assign snap_rd_addr = step_q[0].beat;
  assign snap_wr_en   = pass_commit && step_q[2].valid;
  assign snap_wr_addr = step_q[2].beat;

  assign decide_take          = (pass_commit || use_snapshot) && step_q[1].valid;
  assign decide_from_snapshot = use_snapshot;

  // restart sums are +-strength by the snapshot decision, zero otherwise
  logic [3:0] positive;
  logic [3:0] negative;

  always_comb begin
    positive = {1'b0, strength_q};
    negative = -positive;
    for (int lane = 0; lane < 64; lane++) begin
      sum_wr_data[4*lane +: 4] = use_snapshot ? (decisions[lane] ? negative : positive) : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Status word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_word) begin
    if (!rst_n) begin
      status <= '0;
    end else if (state_q == DECODE && iteration_stop) begin
      status        <= '0;
      status[0]     <= weight_zero;
      status[1]     <= !weight_zero;
      status[5:2]   <= round_q;
      status[11:6]  <= iteration_q + 6'd1;
      status[21:12] <= total_q + 10'd1;
      status[32:22] <= weight_zero ? 11'd0 : (weight < best_q ? weight : best_q);
    end
  end

  assign out_start         = state_q == OUTPUT;
  assign out_from_snapshot = !converged_q;

endmodule
