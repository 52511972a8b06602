// ----------------------------------------------------------------------------
// port_protocol.sv
// Protocol assertions on the ports of one block
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module port_protocol (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         ready_allowed,
  input  logic         ready_required,
  input  logic         ch_valid,
  input  logic         ch_ready,
  input  logic [63:0]  dec_data,
  input  logic         dec_last,
  input  logic         dec_valid,
  input  logic         dec_ready,
  input  logic [7:0]   ring_out_data,
  input  logic         ring_out_valid,
  input  logic         scan_en,
  input  logic [15:0]  scan_out
);

  // Outputs hold their reset values from the fourth rising edge after the
  // pin falls.
  localparam int RESET_EDGES = 4;

  int errors;

  // Failures are counted and the first few printed, so that a run goes on to
  // its end and shows every kind of fault together with its figures.
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR [%0.1f ns] %m: %s", $realtime / 1ns, message);
  endtask

  // ==========================================================================
  // Core ports
  // ==========================================================================

  logic         ch_ready_seen;
  logic         dec_valid_seen;
  logic         dec_last_seen;
  logic [63:0]  dec_data_seen;

  int           core_low_edges;
  bit           core_reset_done;
  bit           dec_waiting;
  logic [63:0]  dec_data_held;
  logic         dec_last_held;
  int           ch_beats;
  int           dec_beats;
  bit           word_loaded;
  bit           dec_ready_held;
  longint       edges;
  longint       status_edge;

  initial begin
    errors          = 0;
    core_low_edges  = 0;
    core_reset_done = 1'b0;
    dec_waiting     = 1'b0;
    ch_beats        = 0;
    dec_beats       = 0;
    word_loaded     = 1'b0;
    edges           = 0;
    status_edge     = 0;
  end

  // Outputs change on the rising edge, so the falling edge sees them settled.
  always @(negedge clk_core) begin
    ch_ready_seen  = ch_ready;
    dec_valid_seen = dec_valid;
    dec_last_seen  = dec_last;
    dec_data_seen  = dec_data;
  end

  bit in_reset;

  always @(posedge clk_core) begin
    in_reset = !rst_core_n && core_low_edges >= RESET_EDGES;
    edges++;

    // unknown control outputs
    if (core_reset_done && $isunknown({ch_ready_seen, dec_valid_seen, dec_last_seen})) begin
      fail($sformatf("unknown control output after reset: ch_ready %b dec_valid %b dec_last %b",
                     ch_ready_seen, dec_valid_seen, dec_last_seen));
    end
    if (core_reset_done && dec_valid_seen === 1'b1 && $isunknown(dec_data_seen)) begin
      fail($sformatf("dec_data unknown while dec_valid is high: %h", dec_data_seen));
    end

    // scan_out of the core chains (0 to 14), gated by scan_en outside shift
    if (core_reset_done && scan_en === 1'b0 && scan_out[14:0] !== 15'h0) begin
      fail($sformatf("scan_out[14:0] is %h while scan_en is 0", scan_out[14:0]));
    end

    // no transfer in reset, and the reset values of the outputs
    if (in_reset && (ch_ready_seen !== 1'b0 || dec_valid_seen !== 1'b0)) begin
      fail($sformatf("core in reset but ch_ready %b dec_valid %b", ch_ready_seen, dec_valid_seen));
    end
    if (in_reset && (dec_data_seen !== 64'h0 || dec_last_seen !== 1'b0)) begin
      fail($sformatf("core in reset but dec_data %h dec_last %b", dec_data_seen, dec_last_seen));
    end

    // enable and load order
    if (core_reset_done && rst_core_n && !ready_allowed && ch_ready_seen === 1'b1) begin
      fail("ch_ready high while CTRL.ENABLE is clear");
    end
    if (core_reset_done && rst_core_n && ready_required && ch_beats == 0 && !word_loaded &&
        ch_ready_seen !== 1'b1) begin
      fail($sformatf("ch_ready low with CTRL.ENABLE set and no word in flight, %0d cycles after %s",
                     edges - status_edge, "the last status beat"));
    end
    if (core_reset_done && rst_core_n && word_loaded && ch_ready_seen === 1'b1) begin
      fail("ch_ready high between the last channel beat and the status beat");
    end

    // ch_ready stays high inside a word
    if (core_reset_done && rst_core_n && ch_beats != 0 && ch_ready_seen !== 1'b1) begin
      fail($sformatf("ch_ready fell after channel beat %0d of a word", ch_beats - 1));
    end

    // valid held until ready, data held under back-pressure
    if (rst_core_n && core_reset_done && dec_waiting &&
        (dec_valid_seen !== 1'b1 || dec_data_seen !== dec_data_held || dec_last_seen !== dec_last_held)) begin
      fail($sformatf("dec_valid, dec_data or dec_last changed before the beat was taken: %s %b %h %b",
                     "valid, data, last", dec_valid_seen, dec_data_seen, dec_last_seen));
    end

    // beats leave on consecutive cycles while dec_ready stays high
    if (core_reset_done && rst_core_n && dec_beats != 0 && dec_ready_held && dec_valid_seen !== 1'b1) begin
      fail($sformatf("gap before output beat %0d with dec_ready held high", dec_beats));
    end

    // beat counts
    if (rst_core_n && ch_valid === 1'b1 && ch_ready_seen === 1'b1) begin
      ch_beats++;
      if (ch_beats == 144) begin
        ch_beats    = 0;
        word_loaded = 1'b1;
      end
    end
    if (rst_core_n && dec_valid_seen === 1'b1 && dec_ready === 1'b1) begin
      if (dec_last_seen !== (dec_beats == 128)) begin
        fail($sformatf("dec_last is %b on output beat %0d", dec_last_seen, dec_beats));
      end
      if (dec_beats == 0) dec_ready_held = 1'b1;
      dec_beats++;
      if (dec_last_seen === 1'b1 || dec_beats == 129) begin
        status_edge = edges;
        dec_beats   = 0;
        word_loaded = 1'b0;
      end
    end

    if (dec_ready !== 1'b1) dec_ready_held = 1'b0;
    dec_waiting   = rst_core_n && dec_valid_seen === 1'b1 && dec_ready !== 1'b1;
    dec_data_held = dec_data_seen;
    dec_last_held = dec_last_seen;

    // reset tracking
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges >= RESET_EDGES) begin
        core_reset_done = 1'b1;
        ch_beats        = 0;
        dec_beats       = 0;
        word_loaded     = 1'b0;
      end
    end else begin
      core_low_edges = 0;
    end
  end

  // ==========================================================================
  // Ring ports
  // ==========================================================================

  int ring_low_edges;
  bit ring_reset_done;

  initial begin
    ring_low_edges  = 0;
    ring_reset_done = 1'b0;
  end

  // ring_out is launched on the falling edge, so the rising edge sees it
  // settled.
  always @(posedge clk_ring) begin
    if (ring_reset_done && $isunknown({ring_out_valid, ring_out_data})) begin
      fail($sformatf("unknown ring output after reset: ring_out_valid %b ring_out_data %h",
                     ring_out_valid, ring_out_data));
    end

    // scan_out of the ring chain (15), gated by scan_en outside shift
    if (ring_reset_done && scan_en === 1'b0 && scan_out[15] !== 1'b0) begin
      fail($sformatf("scan_out[15] is %b while scan_en is 0", scan_out[15]));
    end

    if (!rst_ring_n && ring_low_edges >= RESET_EDGES &&
        (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)) begin
      fail($sformatf("ring in reset but ring_out_valid %b ring_out_data %h", ring_out_valid, ring_out_data));
    end
    if (!rst_ring_n) begin
      ring_low_edges++;
      if (ring_low_edges >= RESET_EDGES) ring_reset_done = 1'b1;
    end else begin
      ring_low_edges = 0;
    end
  end

endmodule
