// ----------------------------------------------------------------------------
// kakapo_tb.sv
// Self-checking top-level testbench of the decoder
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module kakapo_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_WORDS = 16;
  localparam int ROWS      = 16;

  localparam logic [7:0] REG_CTRL           = 8'h00;
  localparam logic [7:0] REG_STATUS         = 8'h04;
  localparam logic [7:0] REG_WORD_COUNT     = 8'h08;
  localparam logic [7:0] REG_FAIL_COUNT     = 8'h0C;
  localparam logic [7:0] REG_LAST_STATUS_LO = 8'h10;
  localparam logic [7:0] REG_LAST_STATUS_HI = 8'h14;
  localparam logic [7:0] REG_ID             = 8'h18;
  localparam logic [7:0] REG_RING_STATUS    = 8'h80;

  localparam logic [31:0] ID_VALUE = 32'h4B4C_0001;

  localparam logic [4:0] HOP_LOCAL     = 5'd0;
  localparam logic [4:0] HOP_BROADCAST = 5'd31;

  localparam real RING_PERIOD_NS = 10.0;

  localparam int ITERATION_LIMIT = 960;
  localparam int WORD5_LIMIT     = 5199;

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
  // Design and testbench units
  // ==========================================================================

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
  logic [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode;
  logic         ready_allowed;
  logic         ready_required;

  kakapo dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'h0000),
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

  ring_host u_ring (
    .clk_ring       (clk_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  chan_source u_source (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cycle      (cycle),
    .ch_data    (ch_data),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready)
  );

  dec_sink u_sink (
    .clk_core  (clk_core),
    .dec_ready (dec_ready)
  );

  dec_checker u_check (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cycle      (cycle),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready)
  );

  port_protocol u_protocol (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .ready_allowed  (ready_allowed),
    .ready_required (ready_required),
    .ch_valid       (ch_valid),
    .ch_ready       (ch_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Idle windows
  // ==========================================================================

  // The block holds no word while none is offered or still expected back.
  // Then, out of core reset, its SRAMs and core clock gates must stay shut.
  // The watch binds into the SRAM and clock gate models, which a sign-off
  // bench may not do, so only the own check defines IDLE_WATCH.
  bit offering = 1'b0;

  function automatic void mark_idle();
`ifdef IDLE_WATCH
    idle_watch_pkg::quiet[0] = rst_core_n === 1'b1 && !offering && u_check.pending.size() == 0;
`endif
  endfunction

  always @(negedge clk_core) mark_idle();
  always @(rst_core_n) mark_idle();

  // ==========================================================================
  // Test data
  // ==========================================================================

  logic [255:0] maps [0:ROWS-1];
  int           words_in_case;
  string        case_dir;

  logic [63:0] word_index [0:MAX_WORDS];

  // The index gives the word count and each word's status, which must agree
  // with the status beats of the expected output.
  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    for (int i = 0; i <= MAX_WORDS; i++) word_index[i] = 'x;
    $readmemh({case_dir, "/maps.hex"}, maps);
    $readmemh({case_dir, "/index.hex"}, word_index);
    u_source.load({case_dir, "/channel.hex"});
    u_check.load({case_dir, "/expected.hex"});
    words_in_case = int'(word_index[0]);
    if ($isunknown(word_index[0]) || words_in_case < 1 || words_in_case > MAX_WORDS)
      fail($sformatf("%s/index.hex gives no usable word count", case_dir));
    for (int word = 0; word < words_in_case && word < MAX_WORDS; word++)
      if (word_index[word + 1] !== status_of(word))
        fail($sformatf("%s: word %0d status 0x%016h in the index, 0x%016h in the expected beats", case_dir,
                       word, word_index[word + 1], status_of(word)));
    note($sformatf("case %s, %0d words", name, words_in_case));
  endtask

  function automatic logic [63:0] status_of(input int word);
    return u_check.expected[word*129 + 128];
  endfunction

  function automatic int status_round(input logic [63:0] status);
    return int'(status[5:2]);
  endfunction

  function automatic int status_iterations(input logic [63:0] status);
    return int'(status[11:6]);
  endfunction

  function automatic int status_total(input logic [63:0] status);
    return int'(status[21:12]);
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  string  test;
  int     errors;
  longint first_cycles [$];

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

  task automatic wait_off_edges(input real delay_ns);
    u_clocks.wait_off_edges(delay_ns);
  endtask

  task automatic wait_until(input real time_ns);
    u_clocks.wait_until(time_ns);
  endtask

  // The enable is dropped together with the pin, off every clock edge, so the
  // protocol checker never sees the one without the other.
  task automatic pulse_resets(input bit core, input bit ring);
    u_clocks.wait_off_edges(0.0);
    if (core) begin
      ready_allowed  = 1'b0;
      ready_required = 1'b0;
    end
    u_clocks.pulse(core, ring);
  endtask

  // Six ring cycles cover the four idle cycles that the host keeps after a
  // ring reset and the four cycles in which the ring may still see the core
  // in reset.
  task automatic settle();
    u_ring.idle(6);
  endtask

  task automatic power_on();
    ready_allowed  = 1'b0;
    ready_required = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk_ring);
        u_ring.listen = 1'b1;
      end
      u_clocks.power_up();
    join
    settle();
  endtask

  // Rows and the enable go out back to back, which the ring allows, and take
  // effect in the order in which their packets end.
  task automatic load_maps(input logic [4:0] hop, input bit hold_valid = 1'b0);
    for (int row = 0; row < ROWS; row++)
      u_ring.map_write(hop, 8'(row), maps[row], hold_valid || row < ROWS - 1);
  endtask

  // Once the enable reads back, ch_ready must be high whenever no word is in
  // flight.
  task automatic configure();
    ready_allowed = 1'b1;
    load_maps(HOP_LOCAL, 1'b1);
    u_ring.reg_write(HOP_LOCAL, REG_CTRL, 32'h1);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h1);
    ready_required = 1'b1;
  endtask

  task automatic enable();
    ready_allowed = 1'b1;
    u_ring.reg_write(HOP_LOCAL, REG_CTRL, 32'h1);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h1);
    ready_required = 1'b1;
  endtask

  task automatic send_words(input int words[$], input bit immediate = 1'b0);
    offering = 1'b1;
    mark_idle();
    foreach (words[i]) begin
      u_check.expect_word(words[i]);
      u_source.send_word(words[i], immediate && i == 0);
      if (u_source.aborted) begin
        if (u_source.beats_sent == 0) void'(u_check.pending.pop_back());
        offering = 1'b0;
        return;
      end
      first_cycles.push_back(u_source.first_cycle);
    end
    offering = 1'b0;
  endtask

  function automatic longint budget_of(input int words[$]);
    longint budget = 0;
    foreach (words[i]) budget += 3000 + 1100 * (longint'(status_total(status_of(words[i]))) + 2);
    return budget;
  endfunction

  // Sends the words back to back and waits until all have been returned.
  task automatic decode(input int words[$], input string context_text);
    int target = u_check.words_done + words.size();
    fork
      send_words(words);
    join_none
    u_check.wait_words(target, budget_of(words), context_text);
  endtask

  task automatic check_counters(input int word_count, input int fail_count, input logic [63:0] last_status);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, word_count);
    u_ring.reg_check(HOP_LOCAL, REG_FAIL_COUNT, fail_count);
    u_ring.reg_check(HOP_LOCAL, REG_LAST_STATUS_LO, last_status[31:0]);
    u_ring.reg_check(HOP_LOCAL, REG_LAST_STATUS_HI, last_status[63:32]);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, word_count);
  endtask

  function automatic int failed_words(input int words[$]);
    int count = 0;
    foreach (words[i]) if (status_of(words[i])[1]) count++;
    return count;
  endfunction

  function automatic logic [271:0] byte_mask(input int count);
    logic [271:0] mask = '0;
    for (int i = 0; i < count; i++) mask[8*i +: 8] = 8'hFF;
    return mask;
  endfunction

  logic [271:0] packet;
  logic [271:0] reply;
  int           reply_size;
  bit           reply_cut;
  bit           reply_found;

  // Takes the next packet out of the ring and compares it with a read reply.
  task automatic expect_reply(input logic [7:0] address, input logic [31:0] data, input logic [4:0] flags,
                              input string context_text);
    logic [47:0] want = {data, address, 3'd4, flags};
    u_ring.take(100, reply, reply_size, reply_cut, reply_found);
    if (!reply_found) fail($sformatf("%s: no reply", context_text));
    else if (reply_cut || reply_size != 6 || reply[47:0] !== want)
      fail($sformatf("%s: expected reply %h, got %h (%0d bytes, cut %0d)", context_text, want, reply[47:0],
                     reply_size, reply_cut));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // The iteration time is taken from pairs of words that converge in round 0,
  // so that no restart or snapshot commit enters the difference. Each pair
  // gives the difference of the word times over the difference of their
  // iteration counts, and the largest figure over all pairs is reported.
  task automatic test_workload();
    int     words[$];
    longint times[$];
    int     totals[$];
    int     word5 = -1;
    longint word5_cycles = 0;
    real    iteration_cycles = 0.0;
    bit     have_pair = 1'b0;

    load_case("workload");
    power_on();
    configure();
    for (int i = 0; i < words_in_case; i++) words.push_back(i);
    first_cycles.delete();
    decode(words, "workload");
    check_counters(words.size(), failed_words(words), status_of(words[words.size()-1]));

    foreach (words[i]) begin
      logic [63:0] status;
      longint      time_taken;
      if (i >= u_check.done_status.size() || i >= first_cycles.size()) break;
      status     = u_check.done_status[i];
      time_taken = u_check.done_cycle[i] - first_cycles[i];
      $display("word %0d: round %0d iterations %0d total %0d converged %0d cycles %0d", words[i],
               status_round(status), status_iterations(status), status_total(status), status[0],
               time_taken);
      if (status[0] && status_round(status) == 0) begin
        times.push_back(time_taken);
        totals.push_back(status_total(status));
        if (status_total(status) == 5 && word5 < 0) begin
          word5        = words[i];
          word5_cycles = time_taken;
        end
      end
    end

    for (int a = 0; a < times.size(); a++)
      for (int b = 0; b < times.size(); b++)
        if (totals[a] > totals[b]) begin
          real figure = real'(times[a] - times[b]) / real'(totals[a] - totals[b]);
          if (!have_pair || figure > iteration_cycles) iteration_cycles = figure;
          have_pair = 1'b1;
        end

    if (word5 < 0) fail("no word of the workload converges in round 0 after five iterations");
    else $display("FIGURE word5_cycles %0d", word5_cycles);
    if (!have_pair) fail("no two words converging in round 0 with different iteration counts");
    else $display("FIGURE iteration_cycles %0d", longint'($ceil(iteration_cycles)));
    if (word5 >= 0 && word5_cycles > longint'(WORD5_LIMIT))
      fail($sformatf("word5_cycles %0d over the limit of %0d", word5_cycles, WORD5_LIMIT));
    if (have_pair && $ceil(iteration_cycles) > ITERATION_LIMIT)
      fail($sformatf("iteration_cycles %0d over the limit of %0d", longint'($ceil(iteration_cycles)),
                     ITERATION_LIMIT));
  endtask

  // ==========================================================================
  // Test: diversity
  // ==========================================================================

  // The limits case follows with its own table, written while no word is in
  // flight.
  task automatic test_diversity();
    int words[$];
    int returned;
    int failed;

    load_case("diversity");
    power_on();
    configure();
    for (int i = 0; i < words_in_case; i++) words.push_back(i);
    decode(words, "diversity");
    check_counters(words.size(), failed_words(words), status_of(words[words.size()-1]));
    returned = words.size();
    failed   = failed_words(words);

    load_case("limits");
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2);
    load_maps(HOP_LOCAL);
    words.delete();
    for (int i = 0; i < words_in_case; i++) words.push_back(i);
    decode(words, "limits");
    check_counters(returned + words.size(), failed + failed_words(words), status_of(words[words.size()-1]));
  endtask

  // ==========================================================================
  // Test: burst
  // ==========================================================================

  // Every word leaves all checks of one layer unsatisfied at its best
  // iteration, layer 0 to 7 in turn, so each aligned octet of the weight
  // count sees all eight of its checks set and the status weight depends on
  // its top bit.
  task automatic test_burst();
    int words[$];

    load_case("burst");
    power_on();
    configure();
    for (int i = 0; i < words_in_case; i++) words.push_back(i);
    decode(words, "burst");
    check_counters(words.size(), failed_words(words), status_of(words[words.size()-1]));
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    int words[$];
    load_case("workload");
    power_on();
    configure();
    u_source.gap_percent = 30;
    u_sink.stall_percent = 40;
    for (int i = 0; i < words_in_case && i < 2; i++) words.push_back(i);
    decode(words, "backpressure");
    u_source.gap_percent = 70;
    u_sink.stall_percent = 85;
    words.delete();
    words.push_back(words_in_case > 2 ? 2 : 0);
    decode(words, "heavy backpressure");

    // A held output beat stops only the unload: the ring and the registers
    // keep working meanwhile.
    note("Output held in the middle of a word");
    u_source.gap_percent = 0;
    u_sink.stall_percent = 0;
    words.delete();
    words.push_back(0);
    fork
      send_words(words);
    join_none
    wait (u_check.beat == 60);
    u_sink.hold = 1'b1;
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h3);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h3);
    repeat (2000) @(posedge clk_core);
    if (u_check.beat != 60) fail("an output beat was taken while dec_ready was held low");
    u_sink.hold = 1'b0;
    u_check.wait_words(4, budget_of(words), "word held in its unload");
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h4);
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================

  // Sends a packet that the block must forward, and compares what leaves the
  // ring, and when, with the expected bytes.
  task automatic check_forward(input logic [271:0] bytes, input int count, input logic [7:0] header_out,
                               input string context_text);
    logic [271:0] want;
    logic [271:0] mask;
    want      = bytes;
    want[7:0] = header_out;
    mask      = byte_mask(count);
    u_ring.clear();
    u_ring.send_bytes(bytes, count);
    u_ring.take(100, reply, reply_size, reply_cut, reply_found);
    if (!reply_found) fail($sformatf("%s: nothing left the ring", context_text));
    else if (reply_cut || reply_size != count || (reply & mask) !== (want & mask))
      fail($sformatf("%s: sent %0d bytes %h, expected out %h, got %0d bytes %h (cut %0d)", context_text,
                     count, bytes & mask, want & mask, reply_size, reply & mask, reply_cut));
    else if (u_ring.taken_at - u_ring.header_cycle != 2)
      fail($sformatf("%s: forwarded after %0d ring cycles, expected 2", context_text,
                     u_ring.taken_at - u_ring.header_cycle));
    u_ring.expect_quiet(20, context_text);
  endtask

  task automatic test_ring();
    int           words[$];
    logic [255:0] poison;

    load_case("idle");
    power_on();

    note("Reset values");
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_FAIL_COUNT, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_LAST_STATUS_LO, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_LAST_STATUS_HI, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_ID, ID_VALUE);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    note("A word offered before the enable waits at its first beat");
    words.push_back(0);
    fork
      send_words(words);
    join_none

    note("Maps, rows that are never read, read-only and unused addresses");
    // Row 0 is spoiled and then restored through ROW 192, which selects row 0
    // because bits 7:6 of ROW are ignored.
    poison = {8{32'hA5C3_3C5A}};
    load_maps(HOP_LOCAL);
    u_ring.map_write(HOP_LOCAL, 8'd16, poison);
    u_ring.map_write(HOP_LOCAL, 8'd63, poison);
    u_ring.map_write(HOP_LOCAL, 8'd80, poison);
    u_ring.map_write(HOP_LOCAL, 8'd0, poison);
    u_ring.map_write(HOP_LOCAL, 8'd192, maps[0]);
    u_ring.reg_write(HOP_LOCAL, REG_ID, 32'h0);
    u_ring.reg_write(HOP_LOCAL, REG_WORD_COUNT, 32'h1234_5678);
    u_ring.reg_write(HOP_LOCAL, REG_LAST_STATUS_HI, 32'h8765_4321);
    u_ring.reg_write(HOP_LOCAL, 8'h1C, 32'hFFFF_FFFF);
    u_ring.reg_write(HOP_LOCAL, 8'h01, 32'hFFFF_FFFF);
    u_ring.reg_write(HOP_LOCAL, 8'h84, 32'hFFFF_FFFF);
    u_ring.reg_write(HOP_LOCAL, REG_RING_STATUS, 32'hFFFF_FFFF);
    u_ring.reg_check(HOP_LOCAL, REG_ID, ID_VALUE);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_LAST_STATUS_HI, 32'h0);
    u_ring.reg_check(HOP_LOCAL, 8'h1C, 32'h0);
    u_ring.reg_check(HOP_LOCAL, 8'h01, 32'h0);
    u_ring.reg_check(HOP_LOCAL, 8'h7F, 32'h0);
    u_ring.reg_check(HOP_LOCAL, 8'h84, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h0);

    note("Forwarding by hop count");
    check_forward(u_ring.reg_write_packet(5'd1, REG_CTRL, 32'h1), 6, {3'd1, 5'd0}, "write with hop 1");
    check_forward(u_ring.reg_read_packet(5'd1, REG_ID), 2, {3'd2, 5'd0}, "read with hop 1");
    check_forward(u_ring.reg_read_packet(5'd17, REG_CTRL), 2, {3'd2, 5'd16}, "read with hop 17");
    check_forward(u_ring.map_write_packet(5'd2, 8'd0, poison), 34, {3'd3, 5'd1}, "map word with hop 2");
    check_forward(u_ring.reg_write_packet(5'd30, REG_CTRL, 32'h1), 6, {3'd1, 5'd29}, "write with hop 30");
    packet = '0;
    packet[7:0] = {3'd0, 5'd9};
    check_forward(packet, 1, packet[7:0], "nop");
    for (int command = 5; command < 8; command++) begin
      packet[7:0] = {3'(command), 5'd0};
      check_forward(packet, 1, packet[7:0], $sformatf("reserved command %0d", command));
    end
    packet[47:0] = {32'hDEAD_BEEF, REG_ID, 3'd4, 5'd1};
    check_forward(packet, 6, packet[7:0], "reply from another copy");
    packet[47:0] = {32'h0000_0001, REG_CTRL, 3'd4, 5'd0};
    check_forward(packet, 6, packet[7:0], "reply with hop field 0");
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    note("Broadcast: taken here and passed on unchanged");
    check_forward(u_ring.map_write_packet(HOP_BROADCAST, 8'd1, maps[1]), 34, {3'd3, HOP_BROADCAST},
                  "broadcast map word");
    ready_allowed = 1'b1;
    check_forward(u_ring.reg_write_packet(HOP_BROADCAST, REG_CTRL, 32'hFFFF_FFFF), 6, {3'd1, HOP_BROADCAST},
                  "broadcast write");
    u_ring.reg_check(HOP_BROADCAST, REG_CTRL, 32'h1);
    u_ring.expect_quiet(10, "after the broadcast read");
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2, 32'h6);

    note("The waiting word now goes through");
    u_check.wait_words(1, budget_of(words), "word offered before the enable");
    if (first_cycles.size() != 1) fail("the word offered before the enable was not taken");
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h1);

    note("Back-to-back writes take effect in order");
    ready_required = 1'b0;
    u_ring.reg_write(HOP_LOCAL, REG_CTRL, 32'h0, 1'b1);
    u_ring.reg_write(HOP_LOCAL, REG_CTRL, 32'h1);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h1);
    ready_required = 1'b1;

    note("Packet that ends early");
    u_ring.send_bytes(u_ring.reg_write_packet(HOP_LOCAL, REG_CTRL, 32'h0), 3);
    u_ring.idle(4);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h1);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h2);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    note("A short forwarded packet stays short");
    u_ring.clear();
    packet = u_ring.reg_write_packet(5'd1, REG_CTRL, 32'h0);
    u_ring.send_bytes(packet, 3);
    u_ring.take(100, reply, reply_size, reply_cut, reply_found);
    if (!reply_found || !reply_cut || reply_size != 3 || reply[23:0] !== {packet[23:8], 3'd1, 5'd0})
      fail($sformatf("short write with hop 1: got %0d bytes %h (cut %0d)", reply_size, reply[23:0],
                     reply_cut));
    u_ring.expect_quiet(20, "after the short forwarded packet");
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    note("A reply waits for a forwarded stream to end");
    u_ring.clear();
    u_ring.send_bytes(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 1'b1);
    packet = '0;
    for (int i = 0; i < 24; i++) packet[8*i +: 8] = {3'd0, 5'(i)};
    u_ring.send_bytes(packet, 24);
    for (int i = 0; i < 24; i++) begin
      u_ring.take(100, reply, reply_size, reply_cut, reply_found);
      if (!reply_found || reply_size != 1 || reply[7:0] !== {3'd0, 5'(i)})
        fail($sformatf("forwarded stream byte %0d: got header 0x%02h, %0d bytes", i, reply[7:0], reply_size));
    end
    expect_reply(REG_ID, ID_VALUE, 5'd0, "read behind a forwarded stream");
    u_ring.expect_quiet(20, "after the read behind a stream");
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    note("Bytes that arrive while a reply leaves are dropped");
    u_ring.clear();
    u_ring.send_bytes(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2);
    for (int i = 0; i < 200 && ring_out_valid !== 1'b1; i++) @(posedge clk_ring);
    u_ring.send_bytes('0, 3);
    expect_reply(REG_ID, ID_VALUE, 5'd0, "read overrun by bytes");
    u_ring.expect_quiet(20, "after the overrun");
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h1);

    note("A second read while a reply is owed is ignored");
    u_ring.clear();
    u_ring.send_bytes(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 1'b1);
    u_ring.send_bytes(u_ring.reg_read_packet(HOP_LOCAL, REG_CTRL), 2);
    expect_reply(REG_ID, ID_VALUE, 5'd0, "read followed by a second read");
    u_ring.expect_quiet(20, "after the ignored read");
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h1);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    // Enable cleared while a word is in flight: the word completes, the next
    // one waits, and map words rewritten meanwhile change nothing
    note("Enable cleared in a word");
    words.delete();
    words.push_back(1 % words_in_case);
    words.push_back(2 % words_in_case);
    fork
      send_words(words);
    join_none
    wait (u_source.beats_sent == 144);
    repeat (200) @(posedge clk_core);
    ready_required = 1'b0;
    u_ring.reg_write(HOP_LOCAL, REG_CTRL, 32'h0);
    ready_allowed = 1'b0;
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h1);
    load_maps(HOP_LOCAL);
    u_check.wait_words(2, budget_of(words), "word in flight when the enable was cleared");
    repeat (1500) @(posedge clk_core);
    if (first_cycles.size() != 2) fail("a word was taken while CTRL.ENABLE was clear");
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h2);
    enable();
    u_check.wait_words(3, budget_of(words), "word taken after the enable was set again");
    words.push_front(0);
    check_counters(3, failed_words(words), status_of(words[2]));

    // Enable cleared about when a first beat is offered: either the word is
    // taken whole and returned, or no beat is taken
    note("Enable cleared as a word is offered");
    words.delete();
    words.push_back(0);
    ready_required = 1'b0;
    u_ring.reg_write(HOP_LOCAL, REG_CTRL, 32'h0);
    u_ring.idle(1);
    fork
      send_words(words);
    join_none
    u_ring.idle(3);
    repeat (3) @(posedge clk_core);
    if (u_source.beats_sent == 0) begin
      ready_allowed   = 1'b0;
      u_source.cancel = 1'b1;
      repeat (4) @(posedge clk_core);
      u_source.cancel = 1'b0;
      u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h3);
    end else begin
      // The source counts a beat half a cycle before the edge that takes it,
      // so the enable check resumes one falling edge after the last beat.
      wait (u_source.beats_sent == 144);
      @(posedge clk_core);
      @(negedge clk_core);
      ready_allowed = 1'b0;
      u_check.wait_words(4, budget_of(words), "word taken as the enable was cleared");
      u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h4);
    end
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h0);
  endtask

  // ==========================================================================
  // Test: reset_core
  // ==========================================================================

  // Sends a packet and starts a core reset a given time before the block
  // samples its last byte. The ring sees the core in reset from at most 35 ns
  // after the pin falls (status flop, then two ring flops) until at least
  // 13 ns after it rises. With the fall 45 ns ahead, the last byte meets the
  // reset as the ring sees it. With the fall 5 ns ahead, the ring cannot see
  // the reset yet and takes the transfer, while the core is already in reset
  // before the request can reach it.
  task automatic core_reset_with_packet(input logic [271:0] bytes, input int count, input real before_ns);
    real fall_offset_ns = 5.0 + 10.0 * (count - 1) - before_ns;
    real header_ns;
    @(negedge clk_ring);
    header_ns = now_ns();
    while (header_ns + fall_offset_ns < now_ns()) header_ns += RING_PERIOD_NS;
    fork
      begin
        wait_until(header_ns);
        u_ring.send_bytes(bytes, count, 1'b0, 1'b1);
      end
      begin
        wait_until(header_ns + fall_offset_ns);
        pulse_resets(1'b1, 1'b0);
      end
    join
  endtask

  // Starts a reset a given time after the falling edge that follows the last
  // byte of a packet.
  task automatic reset_after_packet(input logic [271:0] bytes, input int count, input real delay_ns,
                                    input bit core, input bit ring);
    u_ring.send_bytes(bytes, count);
    wait_off_edges(delay_ns);
    pulse_resets(core, ring);
  endtask

  task automatic check_ring_status(input logic [31:0] allowed_a, input logic [31:0] allowed_b,
                                   input string context_text);
    logic [31:0] data;
    logic [4:0]  flags;
    u_ring.reg_read(HOP_LOCAL, REG_RING_STATUS, data, flags);
    if (flags !== 5'd0 || (data !== allowed_a && data !== allowed_b))
      fail($sformatf("%s: RING_STATUS 0x%08h flags %0d, expected 0x%08h or 0x%08h", context_text, data,
                     flags, allowed_a, allowed_b));
  endtask

  // A read that may meet a reset is answered either with its data or with
  // the abandoned flag and data 0.
  task automatic expect_reply_or_abandoned(input logic [7:0] address, input logic [31:0] data,
                                           input string context_text);
    logic [47:0] good      = {data, address, 3'd4, 5'd0};
    logic [47:0] abandoned = {32'h0, address, 3'd4, 5'd1};
    u_ring.take(100, reply, reply_size, reply_cut, reply_found);
    if (!reply_found) fail($sformatf("%s: no reply", context_text));
    else if (reply_cut || reply_size != 6 || (reply[47:0] !== good && reply[47:0] !== abandoned))
      fail($sformatf("%s: expected reply %h or %h, got %h (%0d bytes, cut %0d)", context_text, good,
                     abandoned, reply[47:0], reply_size, reply_cut));
  endtask

  // Checks the packets that left the ring around a reset. A reply cut by a
  // ring reset is allowed, a whole one must be correct or abandoned.
  task automatic drain_replies(input logic [7:0] address, input logic [31:0] data, input string context_text);
    logic [47:0] good      = {data, address, 3'd4, 5'd0};
    logic [47:0] abandoned = {32'h0, address, 3'd4, 5'd1};
    while (u_ring.pending() != 0) begin
      u_ring.take(1, reply, reply_size, reply_cut, reply_found);
      if (!reply_cut && (reply_size != 6 || (reply[47:0] !== good && reply[47:0] !== abandoned)))
        fail($sformatf("%s: expected reply %h or %h, got %h (%0d bytes)", context_text, good, abandoned,
                       reply[47:0], reply_size));
      if (reply_cut && reply[7:5] !== 3'd4)
        fail($sformatf("%s: cut packet with header 0x%02h", context_text, reply[7:0]));
    end
  endtask

  task automatic test_reset_core();
    int           words[$];
    logic [255:0] poison;

    load_case("idle");
    power_on();
    configure();
    poison = {8{32'h5A5A_C3C3}};

    note("Packets that end while the ring sees the core in reset");
    u_ring.clear();
    core_reset_with_packet(u_ring.reg_write_packet(HOP_LOCAL, REG_CTRL, 32'h1), 6, 45.0);
    settle();
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h4);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    core_reset_with_packet(u_ring.map_write_packet(HOP_LOCAL, 8'd0, poison), 34, 45.0);
    settle();
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h4);

    core_reset_with_packet(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 45.0);
    expect_reply(REG_ID, 32'h0, 5'd1, "read while the core is in reset");
    settle();
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);
    u_ring.expect_quiet(10, "after the read in reset");

    // An abandoned row may hold its old or its new contents, so the row is
    // written with its own data.
    note("Transfers taken by the ring after the core entered reset");
    core_reset_with_packet(u_ring.map_write_packet(HOP_LOCAL, 8'd0, maps[0]), 34, 5.0);
    settle();
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h8);

    u_ring.clear();
    core_reset_with_packet(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 5.0);
    expect_reply(REG_ID, 32'h0, 5'd1, "read taken after the core entered reset");
    settle();
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h8);
    u_ring.expect_quiet(10, "after the read taken in reset");

    note("Transfers underway when the core enters reset");
    reset_after_packet(u_ring.map_write_packet(HOP_LOCAL, 8'd2, maps[2]), 34, 2.0, 1'b1, 1'b0);
    settle();
    check_ring_status(32'h0, 32'h8, "map word underway at a core reset");

    u_ring.clear();
    reset_after_packet(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 2.0, 1'b1, 1'b0);
    expect_reply_or_abandoned(REG_ID, ID_VALUE, "read underway at a core reset");
    settle();
    check_ring_status(32'h0, 32'h8, "read underway at a core reset");
    u_ring.expect_quiet(10, "after the read underway");

    note("Read header in the first ring cycle after the pin rises");
    pulse_resets(1'b1, 1'b0);
    u_ring.send_bytes(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 1'b0, 1'b1);
    expect_reply_or_abandoned(REG_ID, ID_VALUE, "read in the first cycle after a core reset");
    settle();
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h0);

    // The write sets CTRL.ENABLE, which the reset clears whether or not the
    // write was performed, so a write replayed after the reset shows up as
    // CTRL at 1 or as ch_ready high. Offsets run in steps of two core cycles
    // from one ring cycle before the last byte to six ring cycles after it.
    // The ring cannot see the reset by the last byte at any of them, so the
    // write is either performed or abandoned, never dropped.
    note("Core reset swept across a register write and a register read");
    for (int offset = -9; offset <= 54; offset += 2) begin
      real   start_ns;
      string context_text;
      context_text = $sformatf("core reset %0d core cycles after the last byte of a write", offset);
      @(negedge clk_ring);
      start_ns = now_ns() + 5.0 + 50.0 + offset * u_clocks.period_ns;
      u_ring.clear();
      ready_allowed = 1'b1;
      fork
        u_ring.send_bytes(u_ring.reg_write_packet(HOP_LOCAL, REG_CTRL, 32'h1), 6, 1'b0, 1'b1);
        begin
          wait_until(start_ns);
          pulse_resets(1'b1, 1'b0);
        end
      join
      settle();
      u_ring.expect_quiet(10, context_text);
      u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h0);
      check_ring_status(32'h0, 32'h8, context_text);
      u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);
    end
    for (int offset = -9; offset <= 54; offset += 2) begin
      real   start_ns;
      string context_text;
      context_text = $sformatf("core reset %0d core cycles after the address byte of a read", offset);
      @(negedge clk_ring);
      start_ns = now_ns() + 5.0 + 10.0 + offset * u_clocks.period_ns;
      u_ring.clear();
      fork
        u_ring.send_bytes(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 1'b0, 1'b1);
        begin
          wait_until(start_ns);
          pulse_resets(1'b1, 1'b0);
        end
      join
      expect_reply_or_abandoned(REG_ID, ID_VALUE, context_text);
      settle();
      u_ring.expect_quiet(10, context_text);
      check_ring_status(32'h0, 32'h8, context_text);
    end

    // Reset in the middle of a word, then a channel beat and a write header in
    // the first cycle after the pin rises
    note("Core reset in a word");
    enable();
    words.push_back(0);
    fork
      send_words(words);
    join_none
    wait (u_source.beats_sent == 144);
    repeat (300) @(posedge clk_core);
    pulse_resets(1'b1, 1'b0);
    u_check.flush();
    words.delete();
    words.push_back(1 % words_in_case);
    fork
      send_words(words, 1'b1);
      begin
        u_ring.send_bytes(u_ring.reg_write_packet(HOP_LOCAL, REG_CTRL, 32'h1), 6, 1'b0, 1'b1);
        ready_allowed = 1'b1;
      end
    join_none
    u_check.wait_words(1, budget_of(words) + 2000, "word after a core reset");
    check_counters(1, failed_words(words), status_of(words[0]));
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h1);
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2);

    // With test_mode the pin resets the core directly, so ch_ready falls
    // within two edges instead of four.
    note("Core reset with the synchronizer bypassed");
    @(negedge clk_core);
    test_mode = 1'b1;
    if (ch_ready !== 1'b1) fail("ch_ready low before the core reset in test mode");
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        wait (rst_core_n === 1'b0);
        repeat (2) @(posedge clk_core);
        @(negedge clk_core);
        if (ch_ready !== 1'b0) fail("ch_ready still high two edges into a core reset in test mode");
      end
    join
    settle();
    test_mode = 1'b0;
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h0);
  endtask

  // ==========================================================================
  // Test: reset_ring
  // ==========================================================================

  // Payload bytes that a parser would take as headers: writes that clear
  // CTRL.ENABLE, and a read whose reply would show up on the ring.
  function automatic logic [255:0] trap_payload();
    logic [7:0] pattern [8] = '{8'h20, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h18};
    logic [255:0] payload;
    for (int i = 0; i < 32; i++) payload[8*i +: 8] = pattern[i % 8];
    return payload;
  endfunction

  task automatic test_reset_ring();
    int words[$];

    load_case("idle");
    power_on();
    configure();

    note("Ring reset during a word and in the middle of a map word");
    words.push_back(0);
    fork
      send_words(words);
    join_none
    wait (u_source.beats_sent == 144);
    repeat (100) @(posedge clk_core);
    u_ring.clear();
    fork
      u_ring.send_bytes(u_ring.map_write_packet(HOP_LOCAL, 8'd0, trap_payload()), 34);
      begin
        repeat (12) @(posedge clk_ring);
        pulse_resets(1'b0, 1'b1);
      end
    join
    settle();
    u_ring.expect_quiet(10, "after a ring reset in a map word");
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h1);
    u_check.wait_words(1, budget_of(words), "word decoded through a ring reset");

    note("Header in the first cycle after the pin rises: discarded");
    pulse_resets(1'b0, 1'b1);
    u_ring.send_bytes(u_ring.reg_write_packet(HOP_LOCAL, REG_CTRL, 32'h0), 6, 1'b0, 1'b1);
    u_ring.idle(4);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h1);

    note("Header after exactly four idle cycles: accepted");
    pulse_resets(1'b0, 1'b1);
    u_ring.idle(4);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h1);

    note("Map word underway at a ring reset");
    reset_after_packet(u_ring.map_write_packet(HOP_LOCAL, 8'd1, maps[1]), 34, 2.0, 1'b0, 1'b1);
    settle();
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2, 32'h3);
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    // Read underway at a ring reset: its reply is lost or cut, and none
    // appears later
    note("Read underway at a ring reset");
    reset_after_packet(u_ring.reg_read_packet(HOP_LOCAL, REG_WORD_COUNT), 2, 7.0, 1'b0, 1'b1);
    settle();
    drain_replies(REG_WORD_COUNT, 32'h1, "read underway at a ring reset");
    u_ring.expect_quiet(30, "after a ring reset during a read");
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2, 32'h3);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    // A reply that left before the reset acted must be whole and right, and
    // none may follow the release. The map word carries the row's own data,
    // so whether it was performed does not matter to the decode at the end.
    note("Ring reset swept across a map word and a register read");
    for (int offset = -9; offset <= 54; offset += 3) begin
      real   start_ns;
      string context_text;
      context_text = $sformatf("ring reset %0d core cycles after the last byte of a map word", offset);
      @(negedge clk_ring);
      start_ns = now_ns() + 5.0 + 330.0 + offset * u_clocks.period_ns;
      u_ring.clear();
      fork
        u_ring.send_bytes(u_ring.map_write_packet(HOP_LOCAL, 8'd0, maps[0]), 34, 1'b0, 1'b1);
        begin
          wait_until(start_ns);
          pulse_resets(1'b0, 1'b1);
        end
      join
      settle();
      u_ring.expect_quiet(10, context_text);
      u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2, 32'h3);
      u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2);
      u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);
    end
    for (int offset = -9; offset <= 54; offset += 3) begin
      real   start_ns;
      string context_text;
      context_text = $sformatf("ring reset %0d core cycles after the address byte of a read", offset);
      @(negedge clk_ring);
      start_ns = now_ns() + 5.0 + 10.0 + offset * u_clocks.period_ns;
      u_ring.clear();
      fork
        u_ring.send_bytes(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 1'b0, 1'b1);
        begin
          wait_until(start_ns);
          pulse_resets(1'b0, 1'b1);
        end
      join
      settle();
      drain_replies(REG_ID, ID_VALUE, context_text);
      u_ring.expect_quiet(20, context_text);
      u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2, 32'h3);
      u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);
    end

    // With test_mode the pin resets the ring node directly, so a forwarded
    // packet is cut within two edges instead of four.
    note("Ring reset with the synchronizer bypassed");
    test_mode = 1'b1;
    u_ring.clear();
    fork
      u_ring.send_bytes(u_ring.map_write_packet(5'd1, 8'd0, maps[0]), 34);
      begin
        repeat (10) @(posedge clk_ring);
        if (ring_out_valid !== 1'b1) fail("no forwarded byte before the ring reset in test mode");
        fork
          pulse_resets(1'b0, 1'b1);
          begin
            wait (rst_ring_n === 1'b0);
            repeat (3) @(posedge clk_ring);
            if (ring_out_valid !== 1'b0)
              fail("ring_out_valid still high two edges into a ring reset in test mode");
          end
        join
      end
    join
    settle();
    test_mode = 1'b0;
    u_ring.clear();
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);

    note("Normal operation afterwards");
    words.delete();
    words.push_back(1 % words_in_case);
    decode(words, "word after the ring resets");
    words.push_front(0);
    check_counters(2, failed_words(words), status_of(words[1]));
  endtask

  // ==========================================================================
  // Test: reset_both
  // ==========================================================================

  // After both resets nothing may start by itself: no packet leaves the
  // ring, and the registers read as after power-up.
  task automatic check_after_both(input string context_text);
    settle();
    u_ring.expect_quiet(20, context_text);
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_RING_STATUS, 32'h0);
    u_ring.reg_check(HOP_LOCAL, REG_CTRL, 32'h0);
  endtask

  // The reset start is swept in steps of one core period from one ring
  // cycle before the last byte of a map word, or the address byte of a read,
  // to six ring cycles after it, which spans the crossing and its
  // acknowledge.
  task automatic test_reset_both();
    int  words[$];
    int  first_offset = -9;
    int  last_offset  = 54;
    real start_ns;

    load_case("idle");
    power_on();
    check_after_both("after power-up");
    configure();

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int row = offset & 15;
      @(negedge clk_ring);
      start_ns = now_ns() + 5.0 + 330.0 + offset * u_clocks.period_ns;
      u_ring.clear();
      fork
        u_ring.send_bytes(u_ring.map_write_packet(HOP_LOCAL, 8'(row), maps[row]), 34, 1'b0, 1'b1);
        begin
          wait_until(start_ns);
          pulse_resets(1'b1, 1'b1);
        end
      join
      check_after_both($sformatf("both resets %0d core cycles after the last byte of a map word", offset));
    end

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      @(negedge clk_ring);
      start_ns = now_ns() + 5.0 + 10.0 + offset * u_clocks.period_ns;
      u_ring.clear();
      fork
        u_ring.send_bytes(u_ring.reg_read_packet(HOP_LOCAL, REG_ID), 2, 1'b0, 1'b1);
        begin
          wait_until(start_ns);
          pulse_resets(1'b1, 1'b1);
        end
      join
      settle();
      drain_replies(REG_ID, ID_VALUE, $sformatf("read met by both resets at offset %0d", offset));
      check_after_both($sformatf("both resets %0d core cycles after the address byte of a read", offset));
    end

    note("The maps must still be intact");
    enable();
    words.push_back(0);
    decode(words, "word after both resets");
    check_counters(1, failed_words(words), status_of(0));
  endtask

  // ==========================================================================
  // Test: idle
  // ==========================================================================

  task automatic test_idle();
    int  words[$];
    real idle_start_ns;
    real idle_end_ns;

    load_case("idle");
    power_on();
    configure();
    words.push_back(0);
    decode(words, "word before idle");
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2);

    repeat (100) @(posedge clk_core);
    idle_start_ns = now_ns();
    u_ring.clear();
    wait_until(idle_start_ns + 2000.0);
    idle_end_ns = now_ns();
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
    u_ring.expect_quiet(1, "while idle");
    if (u_check.words_done != 1) fail("output beats while idle");
    u_ring.reg_check(HOP_LOCAL, REG_STATUS, 32'h2);
    u_ring.reg_check(HOP_LOCAL, REG_WORD_COUNT, 32'h1);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  int  seed;
  real watchdog_ns;

  initial begin
    watchdog_ns = 300000.0;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test, now_ns()));
    finish_run();
  end

  initial begin
    errors         = 0;
    test_mode      = 1'b0;
    ready_allowed  = 1'b0;
    ready_required = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test)
      "workload":     test_workload();
      "diversity":    test_diversity();
      "burst":        test_burst();
      "backpressure": test_backpressure();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "idle":         test_idle();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    if (u_check.pending.size() != 0)
      fail($sformatf("%0d words still expected at the end", u_check.pending.size()));
    total = errors + u_ring.errors + u_check.errors + u_protocol.errors;
`ifdef IDLE_WATCH
    total += idle_watch_pkg::verdict(1);
`endif
    $display("test %s: %0d errors at %0.1f ns, %0d core cycles", test, total, now_ns(), cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
