// ----------------------------------------------------------------------------
// dec_out.sv
// Decoded word output with status beat
// ----------------------------------------------------------------------------

module dec_out
  import kakapo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        from_snapshot,
  input  logic [63:0] status,
  output logic        done,

  // reads of the decisions
  output logic [2:0]  sum_rd_en,
  output logic [5:0]  sum_rd_addr,
  output logic        ch_rd_en,
  output logic [7:0]  ch_rd_addr,
  output logic        snap_rd_en,
  output logic [7:0]  snap_rd_addr,
  output logic        decide_from_snapshot,
  input  logic [63:0] decisions_now,

  // port
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic        dec_valid,
  input  logic        dec_ready
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [7:0] beat;
    logic [1:0] bank;
    logic [5:0] sum_addr;
  } read_t;

  read_t      read_q;
  logic       fill_valid_q;
  logic       fill_last_q;
  logic       running_q;
  logic       snapshot_q;
  logic [2:0] count_now;
  logic       issue;

  always_ff @(posedge clk) begin
    if (start) snapshot_q <= from_snapshot;
  end

  // credits count the entries and both reads in flight
  assign issue = running_q &&
                 ({1'b0, count_now} + {3'd0, read_q.valid} + {3'd0, fill_valid_q}) < 4'(DEPTH);

  read_t next_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      next_q       <= '0;
      next_q.valid <= start;
    end else if (issue) begin
      next_q.last <= next_q.beat == 8'(2*64 - 1);
      next_q.beat <= next_q.beat + 8'd1;
      if (next_q.beat[0]) begin
        next_q.sum_addr[0] <= 1'b0;
        if (next_q.bank == 2'd2) begin
          next_q.bank          <= 2'd0;
          next_q.sum_addr[5:1] <= next_q.sum_addr[5:1] + 5'd1;
        end else begin
          next_q.bank <= next_q.bank + 2'd1;
        end
      end else begin
        next_q.sum_addr[0] <= 1'b1;
      end
      if (next_q.last) next_q.valid <= 1'b0;
    end
  end

  assign running_q = next_q.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q       <= '0;
      fill_valid_q <= 1'b0;
      fill_last_q  <= 1'b0;
    end else begin
      read_q       <= next_q;
      read_q.valid <= issue;
      fill_valid_q <= read_q.valid;
      fill_last_q  <= read_q.last;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      sum_rd_en[bank] = read_q.valid && !read_q.last && !snapshot_q && read_q.bank == 2'(bank);
    end
  end

  assign sum_rd_addr          = read_q.sum_addr;
  assign ch_rd_en             = read_q.valid && !read_q.last && !snapshot_q;
  assign ch_rd_addr           = read_q.beat;
  assign snap_rd_en           = read_q.valid && !read_q.last && snapshot_q;
  assign snap_rd_addr         = read_q.beat;
  assign decide_from_snapshot = snapshot_q && fill_valid_q;

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  logic [64:0] entry_q [0:DEPTH-1];
  logic [1:0]  write_q;
  logic [1:0]  head_q;
  logic [2:0]  count_q;

  // the port side moves with dec_ready, seen here one cycle late
  logic ready_q;
  logic shown_q;
  logic offered_q;
  logic popped;
  logic [1:0] head_now;
  logic [64:0] head;
  logic        head_valid;

  assign popped     = (ready_q || !shown_q) && offered_q;
  assign head_now   = head_q + {1'b0, popped};
  assign count_now  = count_q - {2'd0, popped};
  assign head       = entry_q[head_now];
  assign head_valid = count_now != 3'd0;

  always_ff @(posedge clk) begin
    if (fill_valid_q) entry_q[write_q] <= {fill_last_q, fill_last_q ? status : decisions_now};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q   <= '0;
      head_q    <= '0;
      count_q   <= '0;
      ready_q   <= 1'b0;
      shown_q   <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      if (fill_valid_q) write_q <= write_q + 2'd1;
      head_q    <= head_now;
      count_q   <= count_now + {2'd0, fill_valid_q};
      ready_q   <= dec_ready;
      shown_q   <= dec_valid;
      offered_q <= head_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // dec_ready only selects the input of these flops, so an accepted beat is
  // replaced in the same edge and a refused one is held. The data and last
  // flops load only a valid head: the queue entries are not reset, so an
  // entry that was never written must not reach the port, and while
  // dec_valid is 0 the port holds the last beat shown (0 after reset).
  logic        valid_or_fill;
  logic        load_beat;

  always_comb begin
    valid_or_fill = dec_valid ? 1'b1 : head_valid;
    load_beat     = head_valid && (dec_ready || !dec_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)         {dec_last, dec_data} <= '0;
    else if (load_beat) {dec_last, dec_data} <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) dec_valid <= 1'b0;
    else        dec_valid <= dec_ready ? head_valid : valid_or_fill;
  end

  logic last_shown_q;

  always_ff @(posedge clk) begin
    last_shown_q <= dec_last;
  end

  assign done = ready_q && shown_q && last_shown_q;

endmodule
