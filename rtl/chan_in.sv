// ----------------------------------------------------------------------------
// chan_in.sv
// Channel word input and sum clearing
// ----------------------------------------------------------------------------

module chan_in
  import kakapo_pkg::*;
(
  input  logic         clk,
  input  logic         clk_data,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         out_done,
  input  logic         status_shown,
  input  logic         dec_ready,

  // port
  input  logic [127:0] ch_data,
  input  logic         ch_valid,
  output logic         ch_ready,

  // channel SRAM and zero sums
  output logic         ch_wr_en,
  output logic [7:0]   ch_wr_addr,
  output logic [127:0] ch_wr_data,
  output logic [2:0]   sum_wr_en,
  output logic [5:0]   sum_wr_addr,

  output logic         load_done,
  output logic         loading
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         valid_q;
  logic         ready_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    valid_q <= ch_valid;
    ready_q <= ch_ready;
  end

  // gated clock runs while ch_ready is high
  always_ff @(posedge clk_data) begin
    data_q <= ch_data;
  end

  // --------------------------------------------------------------------------
  // Beat count
  // --------------------------------------------------------------------------

  logic       accepted;
  logic [7:0] count_q;
  logic [7:0] count_now;
  logic [1:0] bank_q;
  logic [4:0] group_q;

  assign accepted  = valid_q && ready_q;
  assign count_now = out_done ? 8'd0 : count_q + {7'd0, accepted};

  always_ff @(posedge clk) begin
    if (!rst_n || out_done) begin
      count_q <= '0;
      bank_q  <= '0;
      group_q <= '0;
    end else if (accepted) begin
      count_q <= count_q + 8'd1;
      if (count_q[0]) begin
        if (bank_q == 2'd2) begin
          bank_q  <= 2'd0;
          group_q <= group_q + 5'd1;
        end else begin
          bank_q <= bank_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) load_done <= 1'b0;
    else        load_done <= accepted && count_q == 8'(BEATS - 1);
  end

  assign loading = count_q != 8'd0;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // The flop sees ch_valid and dec_ready only as selects of its own input
  // mux. A transfer of the last channel beat drops ch_ready at once, so no
  // beat is taken twice, and the transfer of the status beat raises it at
  // once. Once a word has started it is completed even if ENABLE falls.
  logic ready_if_valid;
  logic ready_if_idle;
  logic ready_if_taken;
  logic ready_if_channel;

  always_comb begin
    ready_if_idle  = rst_n && count_now < 8'(BEATS) && (enable || count_now != 8'd0);
    ready_if_valid = ch_ready ? rst_n && count_now < 8'(BEATS - 1) : ready_if_idle;
    ready_if_taken = rst_n && enable;
  end

  always_comb begin
    ready_if_channel = ch_valid ? ready_if_valid : ready_if_idle;
  end

  always_ff @(posedge clk) begin
    ch_ready <= status_shown ? (dec_ready && ready_if_taken) : ready_if_channel;
  end

  // --------------------------------------------------------------------------
  // SRAM writes
  // --------------------------------------------------------------------------

  assign ch_wr_en    = accepted;
  assign ch_wr_addr  = count_q;
  assign ch_wr_data  = data_q;
  assign sum_wr_addr = {group_q, count_q[0]};

  always_comb begin
    for (int bank = 0; bank < 3; bank++) sum_wr_en[bank] = accepted && bank_q == 2'(bank);
  end

endmodule
