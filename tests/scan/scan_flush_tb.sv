// ============================================================================
// scan_flush_tb.sv : shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 10.0;

  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic              ch_ready;
  logic [63:0]       dec_data;
  logic              dec_last;
  logic              dec_valid;
  logic [7:0]        ring_out_data;
  logic              ring_out_valid;

  kakapo dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ch_data        ('0),
    .ch_valid       (1'b0),
    .ch_ready       (ch_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Both chain clocks run in phase at the shift period.
  always #(PERIOD_NS / 2.0 * 1ns) clk_core = ~clk_core;
  always #(PERIOD_NS / 2.0 * 1ns) clk_ring = ~clk_ring;

  // ---------------------------------------------------------------- shift
  // scan_in changes on the falling edge, and scan_out is sampled 1 ns before
  // each rising edge, after the lockup latch has passed the last flop.
  longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
  int              cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      scan_in = state[CHAINS-1:0];
      #(PERIOD_NS / 2.0 * 1ns - 1ns);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
