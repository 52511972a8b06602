// ----------------------------------------------------------------------------
// chan_source.sv
// Channel value source with random gaps
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module chan_source (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  longint       cycle,
  output logic [127:0] ch_data,
  output logic         ch_valid,
  input  logic         ch_ready
);

  localparam int BEATS     = 144;
  localparam int MAX_WORDS = 16;

  logic [127:0] beats [0:BEATS*MAX_WORDS-1];

  int     gap_percent;
  int     beats_sent;
  longint first_cycle;
  bit     aborted;
  bit     cancel;

  initial begin
    ch_data     = '0;
    ch_valid    = 1'b0;
    gap_percent = 0;
    beats_sent  = 0;
    cancel      = 1'b0;
  end

  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  // Sends one word of 144 beats. The source gives up when rst_core_n falls,
  // or on cancel while the first beat waits, and then leaves aborted set.
  // With immediate set, the first beat is driven at once, which the caller
  // places between clock edges.
  task automatic send_word(input int word, input bit immediate = 1'b0);
    aborted    = 1'b0;
    beats_sent = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (!(immediate && beat == 0)) @(negedge clk_core);
      while (gap_percent != 0 && !(immediate && beat == 0) && $urandom_range(99) < gap_percent &&
             rst_core_n) begin
        ch_valid = 1'b0;
        ch_data  = {4{$urandom()}};
        @(negedge clk_core);
      end
      ch_valid = 1'b1;
      ch_data  = beats[word*BEATS + beat];

      // ch_ready comes from a flop, so its value at this falling edge is the
      // one that the next rising edge sees.
      while (!(ch_ready === 1'b1) && rst_core_n && !(cancel && beat == 0)) @(negedge clk_core);
      if (!rst_core_n || (cancel && beat == 0 && ch_ready !== 1'b1)) begin
        aborted  = 1'b1;
        ch_valid = 1'b0;
        return;
      end
      if (beat == 0) first_cycle = cycle + 1;
      beats_sent++;
    end
    @(negedge clk_core);
    ch_valid = 1'b0;
    ch_data  = {4{$urandom()}};
  endtask

endmodule
