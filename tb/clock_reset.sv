// ----------------------------------------------------------------------------
// clock_reset.sv
// Testbench clocks, reset pins and reset timing
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clock_reset (
  output logic   clk_core,
  output logic   clk_ring,
  output logic   rst_core_n,
  output logic   rst_ring_n,
  output longint cycle
);

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS  = 3.3;

  real period_ns;
  real high_ns;
  real core_reset_ns;
  real ring_reset_ns;
  bit  timing_known = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core period comes from +period_ns. Its high phase is rounded down to
  // a picosecond, so the period itself stays exact.
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ns       = $floor(period_ns * 500.0) / 1000.0;
    core_reset_ns = 5.0 * RING_PERIOD_NS;
    ring_reset_ns = 4.0 * RING_PERIOD_NS;
    timing_known  = 1'b1;
    forever begin
      #((period_ns - high_ns) * 1ns) clk_core = 1'b1;
      #(high_ns * 1ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_PHASE_NS * 1ns);
    forever #(RING_PERIOD_NS / 2.0 * 1ns) clk_ring = ~clk_ring;
  end

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Both resets are asserted from time zero.
  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // ==========================================================================
  // Edge timing
  // ==========================================================================

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic real phase_of(input real time_ns, input real origin_ns, input real period);
    real offset = time_ns - origin_ns;
    return offset - period * $floor(offset / period);
  endfunction

  // Core edges fall on multiples of the period and its low phase, ring edges
  // on the ring phase plus multiples of half the ring period.
  function automatic bit near_edge(input real time_ns);
    real core_rise = phase_of(time_ns, period_ns - high_ns, period_ns);
    real core_fall = phase_of(time_ns, 0.0, period_ns);
    real ring_edge = phase_of(time_ns, RING_PHASE_NS, RING_PERIOD_NS / 2.0);
    return core_rise < 0.05 || core_rise > period_ns - 0.05 || core_fall < 0.05 ||
           core_fall > period_ns - 0.05 || ring_edge < 0.05 || ring_edge > RING_PERIOD_NS / 2.0 - 0.05;
  endfunction

  // Reset pins never change in the time step of a clock edge, so that every
  // synchronizer sees a defined order in simulation.
  task automatic wait_off_edges(input real delay_ns);
    wait (timing_known);
    if (delay_ns > 0.0) #(delay_ns * 1ns);
    while (near_edge(now_ns())) #0.1ns;
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > now_ns()) #((time_ns - now_ns()) * 1ns);
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // Pulses the selected resets, each for its minimum length, and returns
  // when both pins are high again.
  task automatic pulse(input bit core, input bit ring);
    real start_ns;
    wait (timing_known);
    wait_off_edges(0.0);
    start_ns = now_ns();
    if (core) rst_core_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    if (ring) begin
      wait_off_edges(ring_reset_ns);
      rst_ring_n = 1'b1;
    end
    if (core) begin
      wait_off_edges(start_ns + core_reset_ns - now_ns());
      rst_core_n = 1'b1;
    end
  endtask

  // Power-up: both pins have been low since time zero, and each is released
  // after its minimum length.
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait (timing_known);
    wait_off_edges(ring_reset_ns - now_ns());
    rst_ring_n = 1'b1;
    wait_off_edges(core_reset_ns - now_ns());
    rst_core_n = 1'b1;
  endtask

endmodule
