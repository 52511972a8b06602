// ============================================================================
// stack_scan_tb.sv : shift a random pattern through the stack's chains
// ============================================================================

`timescale 1ns/1ps

module stack_scan_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 10.0;

  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  kakapo_stack dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ch0_data  ('0), .ch0_valid (1'b0), .ch0_ready (), .dec0_data (), .dec0_last (), .dec0_valid (), .dec0_ready (1'b0),
    .ch1_data  ('0), .ch1_valid (1'b0), .ch1_ready (), .dec1_data (), .dec1_last (), .dec1_valid (), .dec1_ready (1'b0),
    .ch2_data  ('0), .ch2_valid (1'b0), .ch2_ready (), .dec2_data (), .dec2_last (), .dec2_valid (), .dec2_ready (1'b0),
    .ch3_data  ('0), .ch3_valid (1'b0), .ch3_ready (), .dec3_data (), .dec3_last (), .dec3_valid (), .dec3_ready (1'b0),
    .ch4_data  ('0), .ch4_valid (1'b0), .ch4_ready (), .dec4_data (), .dec4_last (), .dec4_valid (), .dec4_ready (1'b0),
    .ch5_data  ('0), .ch5_valid (1'b0), .ch5_ready (), .dec5_data (), .dec5_last (), .dec5_valid (), .dec5_ready (1'b0),
    .ch6_data  ('0), .ch6_valid (1'b0), .ch6_ready (), .dec6_data (), .dec6_last (), .dec6_valid (), .dec6_ready (1'b0),
    .ch7_data  ('0), .ch7_valid (1'b0), .ch7_ready (), .dec7_data (), .dec7_last (), .dec7_valid (), .dec7_ready (1'b0)
  );

  // Both chain clocks run in phase at the shift period.
  always #(PERIOD_NS / 2.0 * 1ns) clk_core = ~clk_core;
  always #(PERIOD_NS / 2.0 * 1ns) clk_ring = ~clk_ring;

  // ---------------------------------------------------------------- shift
  // A random pattern enters first and zeros follow, so that only the flops
  // that hold the pattern toggle, which keeps the run of eight copies short.
  // scan_in changes on the falling edge, and scan_out is sampled 1 ns before
  // each rising edge, after the last lockup latch has passed its flop.
  longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
  int              cycles;
  int              pattern;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 7000;
    if (!$value$plusargs("pattern=%d", pattern)) pattern = 256;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      scan_in = cycle < pattern ? state[CHAINS-1:0] : '0;
      #(PERIOD_NS / 2.0 * 1ns - 1ns);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end

    // scan_out of the last copy is gated by scan_en, so it must fall to 0.
    @(negedge clk_core);
    scan_en = 1'b0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      #(PERIOD_NS / 2.0 * 1ns - 1ns);
      $display("CAPTURE %0d %b", cycle, scan_out);
      @(negedge clk_core);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
