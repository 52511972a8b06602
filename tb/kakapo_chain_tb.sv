// ----------------------------------------------------------------------------
// kakapo_chain_tb.sv
// Testbench of two decoders chained on one ring
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module kakapo_chain_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_WORDS = 16;
  localparam int ROWS      = 16;
  localparam int COPIES    = 2;

  localparam logic [7:0] REG_CTRL        = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_WORD_COUNT  = 8'h08;
  localparam logic [7:0] REG_ID          = 8'h18;
  localparam logic [7:0] REG_RING_STATUS = 8'h80;

  localparam logic [31:0] ID_VALUE = 32'h4B4C_0001;

  localparam logic [4:0] HOP_BROADCAST = 5'd31;

  // A reply from copy 0 passes copy 1 on its way out, two cycles later.
  localparam int REPLY_LATENCY = 12;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic   clk_core;
  logic   clk_ring;
  logic   rst_core_n;
  logic   rst_ring_n;
  longint cycle;

  clock_reset u_clocks (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .cycle      (cycle)
  );

  // ==========================================================================
  // Two copies on one ring
  // ==========================================================================

  logic [127:0] ch_data        [COPIES];
  logic         ch_valid       [COPIES];
  logic         ch_ready       [COPIES];
  logic [63:0]  dec_data       [COPIES];
  logic         dec_last       [COPIES];
  logic         dec_valid      [COPIES];
  logic         dec_ready      [COPIES];
  logic [15:0]  scan_out       [COPIES];
  logic         ready_allowed  [COPIES];
  logic         ready_required [COPIES];

  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_link_data;
  logic         ring_link_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [7:0]   link_unused_data;
  logic         link_unused_valid;

  kakapo dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out[0]),
    .ch_data        (ch_data[0]),
    .ch_valid       (ch_valid[0]),
    .ch_ready       (ch_ready[0]),
    .dec_data       (dec_data[0]),
    .dec_last       (dec_last[0]),
    .dec_valid      (dec_valid[0]),
    .dec_ready      (dec_ready[0]),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_link_data),
    .ring_out_valid (ring_link_valid)
  );

  kakapo dut_next (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_out[0]),
    .scan_out       (scan_out[1]),
    .ch_data        (ch_data[1]),
    .ch_valid       (ch_valid[1]),
    .ch_ready       (ch_ready[1]),
    .dec_data       (dec_data[1]),
    .dec_last       (dec_last[1]),
    .dec_valid      (dec_valid[1]),
    .dec_ready      (dec_ready[1]),
    .ring_in_data   (ring_link_data),
    .ring_in_valid  (ring_link_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  ring_host u_ring (
    .clk_ring       (clk_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Listens to the link between the copies and never sends.
  ring_host u_link (
    .clk_ring       (clk_ring),
    .ring_in_data   (link_unused_data),
    .ring_in_valid  (link_unused_valid),
    .ring_out_data  (ring_link_data),
    .ring_out_valid (ring_link_valid)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    chan_source u_source (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .cycle      (cycle),
      .ch_data    (ch_data[copy]),
      .ch_valid   (ch_valid[copy]),
      .ch_ready   (ch_ready[copy])
    );

    dec_sink u_sink (
      .clk_core  (clk_core),
      .dec_ready (dec_ready[copy])
    );

    dec_checker u_check (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .cycle      (cycle),
      .dec_data   (dec_data[copy]),
      .dec_last   (dec_last[copy]),
      .dec_valid  (dec_valid[copy]),
      .dec_ready  (dec_ready[copy])
    );

    port_protocol u_protocol (
      .clk_core       (clk_core),
      .clk_ring       (clk_ring),
      .rst_core_n     (rst_core_n),
      .rst_ring_n     (rst_ring_n),
      .ready_allowed  (ready_allowed[copy]),
      .ready_required (ready_required[copy]),
      .ch_valid       (ch_valid[copy]),
      .ch_ready       (ch_ready[copy]),
      .dec_data       (dec_data[copy]),
      .dec_last       (dec_last[copy]),
      .dec_valid      (dec_valid[copy]),
      .dec_ready      (dec_ready[copy]),
      .ring_out_data  (copy == 0 ? ring_link_data : ring_out_data),
      .ring_out_valid (copy == 0 ? ring_link_valid : ring_out_valid),
      .scan_en        (1'b0),
      .scan_out       (scan_out[copy])
    );
  end

  // ==========================================================================
  // Test data
  // ==========================================================================

  logic [255:0] maps [0:ROWS-1];
  int           words_in_case;

  logic [63:0] word_index [0:MAX_WORDS];

  task automatic load_case(input string name);
    string case_dir = {"tests/cases/", name};
    for (int i = 0; i <= MAX_WORDS; i++) word_index[i] = 'x;
    $readmemh({case_dir, "/maps.hex"}, maps);
    $readmemh({case_dir, "/index.hex"}, word_index);
    g_copy[0].u_source.load({case_dir, "/channel.hex"});
    g_copy[1].u_source.load({case_dir, "/channel.hex"});
    g_copy[0].u_check.load({case_dir, "/expected.hex"});
    g_copy[1].u_check.load({case_dir, "/expected.hex"});
    words_in_case = int'(word_index[0]);
    if ($isunknown(word_index[0]) || words_in_case < 2 || words_in_case > MAX_WORDS)
      fail($sformatf("%s/index.hex does not give two or more words", case_dir));
    for (int word = 0; word < 2; word++)
      if (word_index[word + 1] !== status_of(word))
        fail($sformatf("%s: word %0d status differs between the index and the expected beats", case_dir,
                       word));
  endtask

  function automatic logic [63:0] status_of(input int word);
    return g_copy[0].u_check.expected[word*129 + 128];
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  string test;
  int    errors;

  // Failures are counted and the first few printed, so that a run goes on to
  // its end and shows every kind of fault together with its figures.
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR [%0.1f ns] %m: %s", $realtime / 1ns, message);
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", now_ns(), message);
  endtask

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  task automatic pulse_resets(input bit core, input bit ring);
    u_clocks.wait_off_edges(0.0);
    if (core) begin
      ready_allowed  = '{1'b0, 1'b0};
      ready_required = '{1'b0, 1'b0};
    end
    u_clocks.pulse(core, ring);
  endtask

  task automatic settle();
    u_ring.idle(6);
  endtask

  task automatic reg_check(input int copy, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [4:0]  flags;
    u_ring.reg_read(5'(copy), address, data, flags, REPLY_LATENCY);
    if (flags !== 5'd0 || data !== expected)
      fail($sformatf("copy %0d register 0x%02h: expected 0x%08h, got 0x%08h flags %0d", copy, address,
                     expected, data, flags));
  endtask

  // Takes the next packet that left the chain and compares it with the one
  // that was sent.
  task automatic expect_out(input logic [271:0] bytes, input int count, input string context_text);
    logic [271:0] got;
    int           size;
    bit           cut;
    bit           found;
    u_ring.take(100, got, size, cut, found);
    if (!found || cut || size != count || got !== bytes)
      fail($sformatf("%s: packet did not leave the chain unchanged (found %0d, %0d bytes, header 0x%02h)",
                     context_text, found, size, got[7:0]));
  endtask

  function automatic longint budget_of(input int word);
    return 3000 + 1100 * (longint'(status_of(word)[21:12]) + 2);
  endfunction

  task automatic decode_both(input int word0, input int word1, input string context_text);
    int target0 = g_copy[0].u_check.words_done + 1;
    int target1 = g_copy[1].u_check.words_done + 1;
    g_copy[0].u_check.expect_word(word0);
    g_copy[1].u_check.expect_word(word1);
    fork
      g_copy[0].u_source.send_word(word0);
      g_copy[1].u_source.send_word(word1);
    join_none
    fork
      g_copy[0].u_check.wait_words(target0, budget_of(word0), context_text);
      g_copy[1].u_check.wait_words(target1, budget_of(word1), context_text);
    join
  endtask

  // Packets that left the chain around a reset may only be the forwarded
  // broadcast packet itself, whole or cut.
  task automatic drain_forwarded(input logic [7:0] header, input string context_text);
    logic [271:0] got;
    int           size;
    bit           cut;
    bit           found;
    while (u_ring.pending() != 0) begin
      u_ring.take(1, got, size, cut, found);
      if (got[7:0] !== header)
        fail($sformatf("%s: packet with header 0x%02h left the chain, %0d bytes", context_text, got[7:0],
                       size));
    end
  endtask

  task automatic check_both_reset(input string context_text);
    settle();
    drain_forwarded({3'd3, HOP_BROADCAST}, context_text);
    u_ring.expect_quiet(20, context_text);
    u_link.expect_quiet(1, context_text);
    for (int copy = 0; copy < COPIES; copy++) begin
      reg_check(copy, REG_STATUS, 32'h0);
      reg_check(copy, REG_RING_STATUS, 32'h0);
      reg_check(copy, REG_CTRL, 32'h0);
    end
  endtask

  // ==========================================================================
  // Test: chain
  // ==========================================================================

  task automatic test_chain();
    logic [255:0] trap;
    logic [271:0] bytes;

    load_case("workload");
    ready_allowed  = '{1'b0, 1'b0};
    ready_required = '{1'b0, 1'b0};
    fork
      begin
        repeat (4) @(posedge clk_ring);
        u_ring.listen = 1'b1;
        u_link.listen = 1'b1;
      end
      u_clocks.power_up();
    join
    settle();

    note("Maps to both copies by broadcast");
    for (int row = 0; row < ROWS; row++)
      u_ring.map_write(HOP_BROADCAST, 8'(row), maps[row], row < ROWS - 1);
    for (int row = 0; row < ROWS; row++)
      expect_out(u_ring.map_write_packet(HOP_BROADCAST, 8'(row), maps[row]), 34,
                 $sformatf("broadcast map row %0d", row));
    u_ring.expect_quiet(10, "after the broadcast maps");
    u_link.clear();

    note("Enable each copy by hop count");
    ready_allowed[0] = 1'b1;
    u_ring.reg_write(5'd0, REG_CTRL, 32'h1);
    reg_check(0, REG_CTRL, 32'h1);
    ready_required[0] = 1'b1;
    reg_check(1, REG_CTRL, 32'h0);
    ready_allowed[1] = 1'b1;
    u_ring.reg_write(5'd1, REG_CTRL, 32'h1);
    reg_check(1, REG_CTRL, 32'h1);
    ready_required[1] = 1'b1;
    reg_check(0, REG_CTRL, 32'h1);
    reg_check(1, REG_ID, ID_VALUE);

    note("A read for a third copy leaves the chain");
    u_ring.clear();
    u_ring.send_bytes(u_ring.reg_read_packet(5'd2, REG_ID), 2);
    expect_out(u_ring.reg_read_packet(5'd0, REG_ID), 2, "read with hop 2");
    u_ring.expect_quiet(10, "after the read with hop 2");
    if (u_ring.taken_at - u_ring.header_cycle != 4)
      fail($sformatf("read with hop 2 left the chain after %0d ring cycles, expected 4",
                     u_ring.taken_at - u_ring.header_cycle));
    reg_check(0, REG_RING_STATUS, 32'h0);
    reg_check(1, REG_RING_STATUS, 32'h0);
    u_link.clear();

    note("One word in each copy");
    decode_both(0, 1, "first words");
    reg_check(0, REG_WORD_COUNT, 32'h1);
    reg_check(1, REG_WORD_COUNT, 32'h1);

    // The payload of the cut map word repeats a write header that would
    // clear CTRL.ENABLE and a read header, so a parser that takes payload as
    // a header changes a register or sends a reply.
    note("Ring reset in the middle of a broadcast map word");
    for (int i = 0; i < 32; i++) trap[8*i +: 8] = (i % 8 == 6) ? 8'h40 : (i % 8 == 0) ? 8'h20 : 8'h00;
    u_ring.clear();
    u_link.clear();
    fork
      u_ring.send_bytes(u_ring.map_write_packet(HOP_BROADCAST, 8'd0, trap), 34);
      begin
        repeat (14) @(posedge clk_ring);
        pulse_resets(1'b0, 1'b1);
        repeat (4) @(posedge clk_ring);
        u_link.clear();
      end
    join
    settle();
    u_link.expect_quiet(20, "link after the ring reset");
    drain_forwarded({3'd3, HOP_BROADCAST}, "after the ring reset");
    u_ring.expect_quiet(10, "after the ring reset");
    for (int copy = 0; copy < COPIES; copy++) begin
      reg_check(copy, REG_CTRL, 32'h1);
      reg_check(copy, REG_RING_STATUS, 32'h0);
      reg_check(copy, REG_STATUS, 32'h2);
    end
    u_link.clear();

    note("Both resets while a broadcast map word crosses");
    for (int offset = 0; offset < 48; offset += 12) begin
      real start_ns;
      @(negedge clk_ring);
      start_ns = now_ns() + 5.0 + 330.0 + offset * u_clocks.period_ns;
      u_ring.clear();
      fork
        u_ring.send_bytes(u_ring.map_write_packet(HOP_BROADCAST, 8'(offset % ROWS), maps[offset % ROWS]),
                          34, 1'b0, 1'b1);
        begin
          u_clocks.wait_until(start_ns);
          pulse_resets(1'b1, 1'b1);
        end
      join
      u_link.clear();
      check_both_reset($sformatf("both resets %0d core cycles after a broadcast map word", offset));
    end

    note("Both copies decode again with the maps they kept");
    ready_allowed = '{1'b1, 1'b1};
    bytes = u_ring.reg_write_packet(HOP_BROADCAST, REG_CTRL, 32'h1);
    u_ring.send_bytes(bytes, 6);
    expect_out(bytes, 6, "broadcast enable");
    u_ring.expect_quiet(10, "after the broadcast enable");
    reg_check(0, REG_CTRL, 32'h1);
    reg_check(1, REG_CTRL, 32'h1);
    ready_required = '{1'b1, 1'b1};
    u_link.clear();
    decode_both(1, 0, "words after both resets");
    reg_check(0, REG_WORD_COUNT, 32'h1);
    reg_check(1, REG_WORD_COUNT, 32'h1);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    #200us;
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test, now_ns()));
    finish_run();
  end

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test)) test = "chain";
    case (test)
      "chain": test_chain();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    if (g_copy[0].u_check.pending.size() != 0 || g_copy[1].u_check.pending.size() != 0)
      fail("words still expected at the end");
    total = errors + u_ring.errors + u_link.errors + g_copy[0].u_check.errors + g_copy[0].u_protocol.errors +
            g_copy[1].u_check.errors + g_copy[1].u_protocol.errors;
    $display("test %s: %0d errors at %0.1f ns, %0d core cycles", test, total, now_ns(), cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
