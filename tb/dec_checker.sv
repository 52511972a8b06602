// ----------------------------------------------------------------------------
// dec_checker.sv
// Bit-exact checker of the decoded output beats
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dec_checker (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      cycle,
  input  logic [63:0] dec_data,
  input  logic        dec_last,
  input  logic        dec_valid,
  input  logic        dec_ready
);

  localparam int BEATS     = 129;
  localparam int MAX_WORDS = 16;

  logic [63:0] expected [0:BEATS*MAX_WORDS-1];

  int errors;
  int beat;
  int words_done;

  int          pending    [$];
  logic [63:0] done_status[$];
  longint      done_cycle [$];

  logic [63:0] data_seen;
  logic        last_seen;
  logic        valid_seen;

  initial begin
    errors     = 0;
    beat       = 0;
    words_done = 0;
    valid_seen = 1'b0;
  end

  // Failures are counted and the first few printed, so that a run goes on to
  // its end and shows every kind of fault together with its figures.
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR [%0.1f ns] %m: %s", $realtime / 1ns, message);
  endtask

  task automatic load(input string path);
    $readmemh(path, expected);
  endtask

  task automatic expect_word(input int word);
    pending.push_back(word);
  endtask

  // Drops the expected words after a core reset, which loses the word in
  // flight.
  task automatic flush();
    pending.delete();
    beat = 0;
  endtask

  // ==========================================================================
  // Beat comparison
  // ==========================================================================

  // The outputs are sampled on the falling edge and the transfer is decided on
  // the next rising edge, with dec_ready as the sink drove it.
  always @(negedge clk_core) begin
    data_seen  = dec_data;
    last_seen  = dec_last;
    valid_seen = dec_valid === 1'b1;
  end

  int          word;
  logic [63:0] want;

  always @(posedge clk_core) begin
    if (rst_core_n && valid_seen && dec_ready === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("output beat %0d taken with no word expected: 0x%016h last %b", beat, data_seen,
                       last_seen));
      end else begin
        word = pending[0];
        want = expected[word*BEATS + beat];
        if (data_seen !== want) begin
          fail($sformatf("word %0d beat %0d: expected 0x%016h, got 0x%016h", word, beat, want, data_seen));
        end
        if (last_seen !== (beat == BEATS - 1)) begin
          fail($sformatf("word %0d beat %0d: dec_last is %b", word, beat, last_seen));
        end
        if (beat == BEATS - 1) begin
          done_status.push_back(data_seen);
          done_cycle.push_back(cycle + 1);
          void'(pending.pop_front());
          words_done++;
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  end

  // Waits until the given number of words has been returned.
  task automatic wait_words(input int count, input longint timeout_cycles, input string context_text);
    longint start = cycle;
    while (words_done < count && cycle - start < timeout_cycles) @(posedge clk_core);
    if (words_done < count) begin
      fail($sformatf("%s: %0d of %0d words returned after %0d cycles", context_text, words_done, count,
                     timeout_cycles));
    end
  endtask

endmodule
