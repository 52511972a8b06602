// ----------------------------------------------------------------------------
// dec_sink.sv
// Decoded output sink with random back-pressure
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dec_sink (
  input  logic clk_core,
  output logic dec_ready
);

  int stall_percent;
  bit hold;

  initial begin
    dec_ready     = 1'b0;
    stall_percent = 0;
    hold          = 1'b0;
  end

  always @(negedge clk_core) begin
    if (hold) dec_ready = 1'b0;
    else if (stall_percent == 0) dec_ready = 1'b1;
    else dec_ready = $urandom_range(99) >= stall_percent;
  end

endmodule
