// ============================================================================
// xprop_tb.sv : unknown values at the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 3.3;

  // Minimum lengths from the interface. The core pin is released 0.2 ns late
  // because 50.0 ns falls on a core clock edge.
  localparam real CORE_RESET_NS = 50.2;
  localparam real RING_RESET_NS = 40.0;
  localparam real RUN_NS        = 3000.0;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic [127:0] ch_data;
  logic         ch_valid;
  logic         ch_ready;
  logic [63:0]  dec_data;
  logic         dec_last;
  logic         dec_valid;
  logic         dec_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  kakapo dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ch_data        (ch_data),
    .ch_valid       (ch_valid),
    .ch_ready       (ch_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ---------------------------------------------------------------- clocks
  initial forever #(CORE_PERIOD_NS / 2.0 * 1ns) clk_core = ~clk_core;

  initial begin
    #(RING_PHASE_NS * 1ns);
    forever #(RING_PERIOD_NS / 2.0 * 1ns) clk_ring = ~clk_ring;
  end

  // ---------------------------------------------------------------- stimulus
  // Data inputs stay unknown unless a transfer uses them. Both reset pins
  // fall at time zero, as at power-up.
  initial begin
    rst_core_n    = 1'b0;
    rst_ring_n    = 1'b0;
    ch_data       = 'x;
    ch_valid      = 1'b0;
    dec_ready     = 1'b1;
    ring_in_data  = 'x;
    ring_in_valid = 1'b0;
    scan_in       = 'x;
    #(RING_RESET_NS * 1ns) rst_ring_n = 1'b1;
    #((CORE_RESET_NS - RING_RESET_NS) * 1ns) rst_core_n = 1'b1;
  end

  // CTRL.ENABLE is set by a ring write once both domains have left reset
  // and the ring has been idle for the four cycles that the host keeps.
  task automatic ring_byte(input logic [7:0] value);
    @(negedge clk_ring);
    ring_in_data  = value;
    ring_in_valid = 1'b1;
  endtask

  logic [7:0] write_packet [6] = '{8'h20, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
  bit         enable_sent = 1'b0;

  initial begin
    #200ns;
    foreach (write_packet[i]) ring_byte(write_packet[i]);
    @(negedge clk_ring);
    ring_in_data  = 'x;
    ring_in_valid = 1'b0;
    enable_sent   = 1'b1;
  end

  // ---------------------------------------------------------------- reset acted
  // Each domain holds its reset values from the fourth rising edge after its
  // pin falls. Outputs behind the negative-level latches follow at the next
  // falling edge.
  int  core_edges = 0;
  int  ring_edges = 0;
  bit  core_acted = 1'b0;
  bit  ring_acted = 1'b0;
  bit  core_latch_acted = 1'b0;
  bit  ring_latch_acted = 1'b0;

  always @(posedge clk_core) if (core_edges < 4) core_edges++;
  always @(posedge clk_ring) if (ring_edges < 4) ring_edges++;
  always @(posedge clk_core) if (core_edges == 4) core_acted = 1'b1;
  always @(posedge clk_ring) if (ring_edges == 4) ring_acted = 1'b1;
  always @(negedge clk_core) if (core_acted) core_latch_acted = 1'b1;
  always @(negedge clk_ring) if (ring_acted) ring_latch_acted = 1'b1;

  // ---------------------------------------------------------------- sampling
  localparam int OUTPUTS = 20;
  string names [OUTPUTS];
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];

  initial begin
    names[0] = "ch_ready";
    names[1] = "dec_valid";
    names[2] = "dec_last";
    names[3] = "ring_out_valid";
    for (int chain = 0; chain < 16; chain++) names[4 + chain] = $sformatf("scan_out[%0d]", chain);
    foreach (samples[i]) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
  end

  function automatic void sample(input int index, input logic value, input bit acted);
    if (!acted) return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown_ns[index] = $realtime / 1ns;
      unknown[index]++;
    end
  endfunction

  // Samples are taken 50 ps after every edge of either clock, once the
  // zero-delay logic has settled.
  always @(clk_core or clk_ring) begin
    #0.05ns;
    sample(0, ch_ready, core_acted);
    sample(1, dec_valid, core_acted);
    sample(2, dec_last, core_acted);
    sample(3, ring_out_valid, ring_latch_acted);
    for (int chain = 0; chain < 15; chain++) sample(4 + chain, scan_out[chain], core_latch_acted);
    sample(19, scan_out[15], ring_latch_acted);
  end

  // ---------------------------------------------------------------- verdict
  initial begin
    #(RUN_NS * 1ns);
    foreach (names[i]) begin
      if (samples[i] == 0)
        $display("FAIL %s: never sampled", names[i]);
      else if (unknown[i] == 0)
        $display("PASS %s: known in all %0d samples after reset acted", names[i], samples[i]);
      else
        $display("FAIL %s: unknown in %0d of %0d samples, first at %.3f ns", names[i], unknown[i], samples[i],
                 first_unknown_ns[i]);
    end
    if (enable_sent && ch_ready === 1'b1)
      $display("PASS ch_ready after enable: 1 after the CTRL.ENABLE write");
    else
      $display("FAIL ch_ready after enable: %b after the CTRL.ENABLE write", ch_ready);
    $display("XPROP DONE");
    $finish;
  end

endmodule
