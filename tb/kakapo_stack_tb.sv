// ============================================================================
// kakapo_stack_tb.sv   Testbench of the eight-copy decoder stack
// ============================================================================

`timescale 1ns/1ps

module kakapo_stack_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int COPIES      = 8;
    localparam int ROWS        = 16;
    localparam int MAX_WORDS   = 8;
    localparam int IN_BEATS    = 144;
    localparam int OUT_BEATS   = 129;
    localparam int FIGURE_COPY = 3;

    localparam logic [2:0] CMD_NOP        = 3'd0;
    localparam logic [2:0] CMD_REG_WRITE  = 3'd1;
    localparam logic [2:0] CMD_REG_READ   = 3'd2;
    localparam logic [2:0] CMD_MAP_WRITE  = 3'd3;
    localparam logic [2:0] CMD_READ_REPLY = 3'd4;

    localparam logic [4:0] HOP_ALL = 5'd31;

    localparam logic [7:0] REG_CTRL           = 8'h00;
    localparam logic [7:0] REG_STATUS         = 8'h04;
    localparam logic [7:0] REG_WORD_COUNT     = 8'h08;
    localparam logic [7:0] REG_FAIL_COUNT     = 8'h0C;
    localparam logic [7:0] REG_LAST_STATUS_LO = 8'h10;
    localparam logic [7:0] REG_LAST_STATUS_HI = 8'h14;
    localparam logic [7:0] REG_ID             = 8'h18;
    localparam logic [7:0] REG_RING_STATUS    = 8'h80;

    localparam logic [31:0] ID_VALUE = 32'h4B4C_0001;

    // Ring timing in clk_ring cycles, counted from the edge at which u_dec0
    // samples a byte. A forwarded byte takes two cycles a copy. A reply
    // header leaves copy K at most 10 cycles after its ADDR byte and needs
    // one more cycle to reach the next copy, so it reaches the bench at most
    // 1 + 10 + 1 + 2 * 7 = 26 cycles after the header of the read, for any K.
    localparam int PASS_CYCLES   = 2 * COPIES;
    localparam int REPLY_CYCLES  = 26;
    localparam int REPLY_TIMEOUT = 200;

    // A register write reaches copy K 2 K cycles after u_dec0 and takes
    // effect within three more. ch_ready follows within a few core cycles.
    localparam int SETTLE_CYCLES = PASS_CYCLES + 8;

    // Resets are held for six ring cycles, above both minimum lengths, and
    // the ring idles for eight more after the release before the next header.
    localparam int RESET_CYCLES = 6;

    localparam real RING_PERIOD_NS = 10.0;
    localparam real WATCHDOG_NS    = 400_000.0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk_core   = 1'b0;
    logic clk_ring   = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ring_n = 1'b0;
    logic test_mode  = 1'b0;

    real    period_ns;
    real    high_ns;
    longint core_cycle = 0;
    longint ring_cycle = 0;

    // The high phase is rounded down to a picosecond so that the period
    // itself stays exact at 1 ps resolution.
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        forever begin
            #((period_ns - high_ns) * 1ns) clk_core = 1'b1;
            #(high_ns * 1ns)               clk_core = 1'b0;
        end
    end

    // The ring clock starts at an odd offset, so its edges drift against the
    // core clock's.
    initial begin
        #3.217ns;
        forever begin
            #(RING_PERIOD_NS / 2.0 * 1ns) clk_ring = 1'b1;
            #(RING_PERIOD_NS / 2.0 * 1ns) clk_ring = 1'b0;
        end
    end

    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

    // ========================================================================
    // Stack
    // ========================================================================

    logic [15:0]  scan_out;
    logic [7:0]   ring_in_data  = '0;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;

    logic [127:0] ch_data   [COPIES];
    logic         ch_valid  [COPIES];
    logic         ch_ready  [COPIES];
    logic [63:0]  dec_data  [COPIES];
    logic         dec_last  [COPIES];
    logic         dec_valid [COPIES];
    logic         dec_ready [COPIES];

    initial begin
        for (int copy = 0; copy < COPIES; copy++) begin
            ch_data[copy]   = '0;
            ch_valid[copy]  = 1'b0;
            dec_ready[copy] = 1'b1;
        end
    end

    kakapo_stack dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ch0_data       (ch_data[0]),
        .ch0_valid      (ch_valid[0]),
        .ch0_ready      (ch_ready[0]),
        .dec0_data      (dec_data[0]),
        .dec0_last      (dec_last[0]),
        .dec0_valid     (dec_valid[0]),
        .dec0_ready     (dec_ready[0]),
        .ch1_data       (ch_data[1]),
        .ch1_valid      (ch_valid[1]),
        .ch1_ready      (ch_ready[1]),
        .dec1_data      (dec_data[1]),
        .dec1_last      (dec_last[1]),
        .dec1_valid     (dec_valid[1]),
        .dec1_ready     (dec_ready[1]),
        .ch2_data       (ch_data[2]),
        .ch2_valid      (ch_valid[2]),
        .ch2_ready      (ch_ready[2]),
        .dec2_data      (dec_data[2]),
        .dec2_last      (dec_last[2]),
        .dec2_valid     (dec_valid[2]),
        .dec2_ready     (dec_ready[2]),
        .ch3_data       (ch_data[3]),
        .ch3_valid      (ch_valid[3]),
        .ch3_ready      (ch_ready[3]),
        .dec3_data      (dec_data[3]),
        .dec3_last      (dec_last[3]),
        .dec3_valid     (dec_valid[3]),
        .dec3_ready     (dec_ready[3]),
        .ch4_data       (ch_data[4]),
        .ch4_valid      (ch_valid[4]),
        .ch4_ready      (ch_ready[4]),
        .dec4_data      (dec_data[4]),
        .dec4_last      (dec_last[4]),
        .dec4_valid     (dec_valid[4]),
        .dec4_ready     (dec_ready[4]),
        .ch5_data       (ch_data[5]),
        .ch5_valid      (ch_valid[5]),
        .ch5_ready      (ch_ready[5]),
        .dec5_data      (dec_data[5]),
        .dec5_last      (dec_last[5]),
        .dec5_valid     (dec_valid[5]),
        .dec5_ready     (dec_ready[5]),
        .ch6_data       (ch_data[6]),
        .ch6_valid      (ch_valid[6]),
        .ch6_ready      (ch_ready[6]),
        .dec6_data      (dec_data[6]),
        .dec6_last      (dec_last[6]),
        .dec6_valid     (dec_valid[6]),
        .dec6_ready     (dec_ready[6]),
        .ch7_data       (ch_data[7]),
        .ch7_valid      (ch_valid[7]),
        .ch7_ready      (ch_ready[7]),
        .dec7_data      (dec_data[7]),
        .dec7_last      (dec_last[7]),
        .dec7_valid     (dec_valid[7]),
        .dec7_ready     (dec_ready[7])
    );

    // ========================================================================
    // Vectors
    // ========================================================================

    logic [255:0] maps     [ROWS];
    logic [127:0] channel  [MAX_WORDS * IN_BEATS];
    logic [63:0]  expected [MAX_WORDS * OUT_BEATS];
    logic [63:0]  index    [MAX_WORDS + 1];

    // A missing file leaves its array at zero without an error, so each one
    // is opened first.
    function automatic bit readable(input string path);
        int handle = $fopen(path, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string folder = {"tests/cases/", name, "/"};
        string files [4] = '{"maps.hex", "channel.hex", "expected.hex", "index.hex"};
        foreach (files[position])
            if (!readable({folder, files[position]}))
                fail($sformatf("cannot read %s%s", folder, files[position]));
        $readmemh({folder, "maps.hex"}, maps);
        $readmemh({folder, "channel.hex"}, channel);
        $readmemh({folder, "expected.hex"}, expected);
        $readmemh({folder, "index.hex"}, index);
        if ($isunknown(index[0]) || index[0] < 1 || index[0] > MAX_WORDS)
            fail($sformatf("case %s has no usable word count", name));
    endtask

    // ========================================================================
    // Reporting
    // ========================================================================

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL: %s (%0t)", message, $realtime);
        if (errors >= 20) begin
            $display("BENCH FAIL: too many errors, stopping");
            $finish;
        end
    endtask

    task automatic check32(input string what, input logic [31:0] seen, input logic [31:0] want);
        if (seen !== want) fail($sformatf("%s is %08h, expected %08h", what, seen, want));
    endtask

    initial begin
        #(WATCHDOG_NS * 1ns);
        $display("BENCH FAIL: watchdog at %0t", $realtime);
        $finish;
    end

    // ========================================================================
    // Unknown outputs
    // ========================================================================

    // From the fourth rising edge of its clock after a reset pin falls, every
    // output of that domain must be known, through later resets too. Only the
    // first edge of each unknown stretch is reported, so that one fault does
    // not reach the error limit and end the run.
    localparam int RESET_EDGES = 4;

    int core_low_edges  = 0;
    int ring_low_edges  = 0;
    bit core_reset_done = 1'b0;
    bit ring_reset_done = 1'b0;
    bit core_unknown [COPIES] = '{default: 1'b0};
    bit ring_unknown = 1'b0;

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) core_low_edges++;
        else                     core_low_edges = 0;
        if (core_low_edges >= RESET_EDGES) core_reset_done = 1'b1;
    end

    // Core outputs change on the rising edge.
    always @(negedge clk_core) begin
        for (int copy = 0; copy < COPIES; copy++) begin
            if (core_reset_done && $isunknown({ch_ready[copy], dec_valid[copy], dec_last[copy]})) begin
                if (!core_unknown[copy])
                    fail($sformatf("copy %0d output unknown after reset: ch_ready %b dec_valid %b dec_last %b",
                                   copy, ch_ready[copy], dec_valid[copy], dec_last[copy]));
                core_unknown[copy] = 1'b1;
            end
            else begin
                core_unknown[copy] = 1'b0;
            end
        end
    end

    // ring_out changes on the falling edge.
    always @(posedge clk_ring) begin
        if (ring_reset_done && $isunknown({ring_out_valid, ring_out_data})) begin
            if (!ring_unknown)
                fail($sformatf("ring output unknown after reset: ring_out_valid %b ring_out_data %h",
                               ring_out_valid, ring_out_data));
            ring_unknown = 1'b1;
        end
        else begin
            ring_unknown = 1'b0;
        end
        if (rst_ring_n !== 1'b1) ring_low_edges++;
        else                     ring_low_edges = 0;
        if (ring_low_edges >= RESET_EDGES) ring_reset_done = 1'b1;
    end

    // ========================================================================
    // Ring host
    // ========================================================================

    // The bench drives ring_in_* on the falling edge, as a copy does, and
    // samples ring_out_* on the rising edge with the cycle it arrived in.
    typedef logic [7:0] byte_queue_t [$];

    logic [7:0] out_bytes  [$];
    longint     out_cycles [$];
    longint     sent_cycle;

    // scan_en is held at 0 in this bench, so the gate at the end of each chain
    // holds every scan_out at 0, from the first clock edge on. The stack's
    // functional constraints rest on this (a false path to scan_out).
    always @(posedge clk_core) begin
        if (core_cycle > 0 && scan_out !== 16'h0000)
            fail($sformatf("scan_out is %04h while scan_en is 0", scan_out));
    end

    // Nothing is taken while the ring is held in reset: the copies may start
    // from any state, and ring_out_valid is defined only once the reset has
    // reached their ring nodes.
    always @(posedge clk_ring) begin
        if (rst_ring_n !== 1'b1) begin
            // held in reset
        end
        else if (ring_out_valid === 1'b1) begin
            out_bytes.push_back(ring_out_data);
            out_cycles.push_back(ring_cycle);
        end
    end

    function automatic logic [7:0] header(input logic [2:0] command, input logic [4:0] hop);
        return {command, hop};
    endfunction

    task automatic ring_send(input byte_queue_t bytes);
        foreach (bytes[position]) begin
            @(negedge clk_ring);
            ring_in_data  = bytes[position];
            ring_in_valid = 1'b1;
            if (position == 0) sent_cycle = ring_cycle;
        end
        @(negedge clk_ring);
        ring_in_data  = '0;
        ring_in_valid = 1'b0;
    endtask

    task automatic ring_idle(input int cycles);
        repeat (cycles) @(negedge clk_ring);
    endtask

    task automatic ring_flush();
        out_bytes  = {};
        out_cycles = {};
    endtask

    // Drops a reset pin on the given falling clk_ring edge, counted from the
    // one that drives the header of a packet sent at the same time. Byte B
    // reaches copy K at the rising edge after falling edge B + 1 + 2 K.
    task automatic fall_on_edge(input bit core, input int edge_number);
        repeat (edge_number) @(negedge clk_ring);
        if (core) rst_core_n = 1'b0;
        else      rst_ring_n = 1'b0;
    endtask

    task automatic send_with_fall(input byte_queue_t bytes, input bit core, input int edge_number);
        fork
            ring_send(bytes);
            fall_on_edge(core, edge_number);
        join
    endtask

    task automatic release_reset(input bit core);
        ring_idle(RESET_CYCLES);
        if (core) rst_core_n = 1'b1;
        else      rst_ring_n = 1'b1;
        ring_idle(8);
    endtask

    function automatic byte_queue_t write_bytes(input logic [4:0] hop, input logic [7:0] address,
                                                input logic [31:0] value);
        return '{header(CMD_REG_WRITE, hop), address, value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    // Takes the next packet of the given length from the stack's output.
    task automatic ring_take(input int length, input longint deadline,
                             output byte_queue_t bytes, output longint first_cycle);
        bytes = {};
        while (out_bytes.size() < length && ring_cycle <= deadline) @(negedge clk_ring);
        if (out_bytes.size() < length) begin
            fail($sformatf("no %0d-byte packet at the ring output by cycle %0d", length, deadline));
            first_cycle = -1;
            return;
        end
        first_cycle = out_cycles[0];
        for (int position = 0; position < length; position++) begin
            if (out_cycles[0] != first_cycle + position)
                fail($sformatf("ring output packet has a gap before byte %0d", position));
            bytes.push_back(out_bytes.pop_front());
            void'(out_cycles.pop_front());
        end
    endtask

    // A packet that no copy consumes leaves the stack after exactly 16
    // cycles, with its hop lowered by one for each copy it passed.
    task automatic ring_pass(input byte_queue_t bytes, input byte_queue_t leaving, input string what);
        byte_queue_t seen;
        longint      first_cycle;
        longint      start;
        ring_send(bytes);
        start = sent_cycle;
        ring_take(leaving.size(), start + PASS_CYCLES + leaving.size() + 4, seen, first_cycle);
        if (first_cycle < 0) return;
        if (first_cycle != start + PASS_CYCLES)
            fail($sformatf("%s left after %0d ring cycles, expected %0d", what, first_cycle - start, PASS_CYCLES));
        foreach (leaving[position]) begin
            if (seen[position] !== leaving[position])
                fail($sformatf("%s byte %0d left as %02h, expected %02h", what, position, seen[position], leaving[position]));
        end
    endtask

    task automatic ring_write(input logic [4:0] hop, input logic [7:0] address, input logic [31:0] value);
        byte_queue_t bytes = '{header(CMD_REG_WRITE, hop), address,
                               value[7:0], value[15:8], value[23:16], value[31:24]};
        if (hop == HOP_ALL) ring_pass(bytes, bytes, "broadcast register write");
        else                ring_send(bytes);
    endtask

    task automatic ring_read(input logic [4:0] hop, input logic [7:0] address, output logic [31:0] value,
                             input logic [4:0] flags = 5'd0);
        byte_queue_t reply;
        longint      first_cycle;
        longint      start;
        value = 'x;
        ring_send('{header(CMD_REG_READ, hop), address});
        start = sent_cycle;
        ring_take(6, start + REPLY_TIMEOUT, reply, first_cycle);
        if (first_cycle < 0) return;
        if (first_cycle > start + REPLY_CYCLES)
            fail($sformatf("reply to hop %0d came %0d ring cycles after the read, limit %0d",
                           hop, first_cycle - start, REPLY_CYCLES));
        if (reply[0] !== header(CMD_READ_REPLY, flags))
            fail($sformatf("reply to hop %0d has header %02h, expected %02h", hop, reply[0],
                           header(CMD_READ_REPLY, flags)));
        if (reply[1] !== address)
            fail($sformatf("reply to hop %0d names address %02h, expected %02h", hop, reply[1], address));
        value = {reply[5], reply[4], reply[3], reply[2]};
    endtask

    task automatic expect_register(input int copy, input logic [7:0] address, input logic [31:0] want);
        logic [31:0] value;
        ring_read(5'(copy), address, value);
        check32($sformatf("copy %0d register %02h", copy, address), value, want);
    endtask

    task automatic expect_quiet_ring(input string what);
        ring_idle(PASS_CYCLES + 4);
        if (out_bytes.size() != 0) begin
            fail($sformatf("%0d unexpected bytes at the ring output after %s, first %02h",
                           out_bytes.size(), what, out_bytes[0]));
            out_bytes  = {};
            out_cycles = {};
        end
    endtask

    // ========================================================================
    // Channel and decoded ports
    // ========================================================================

    // Each copy pauses its channel input and its decoded output in a pattern
    // of its own, so a port wired to the wrong copy loses or repeats beats.
    // The copy that measures the word time never pauses.
    function automatic bit input_pause(input int copy, input longint cycle);
        if (copy == FIGURE_COPY) return 1'b0;
        return (cycle + copy) % (copy + 4) == 0;
    endfunction

    function automatic bit output_pause(input int copy, input longint cycle);
        if (copy == FIGURE_COPY) return 1'b0;
        return (cycle + 2 * copy) % (copy + 5) < 2;
    endfunction

    bit     word_loaded   [COPIES];
    bit     word_returned [COPIES];
    longint first_beat    [COPIES];
    longint status_beat   [COPIES];

    // Idle windows
    // A copy holds a word from the first offered channel beat to the
    // acceptance of its status beat. Outside that, and out of core reset,
    // its SRAMs and core clock gates must stay shut.
    bit holding [COPIES] = '{default: 1'b0};

    // The watch binds into the SRAM and clock gate models, which a sign-off
    // bench may not do, so only the own check defines IDLE_WATCH.
    function automatic void mark_idle();
`ifdef IDLE_WATCH
        for (int copy = 0; copy < COPIES; copy++)
            idle_watch_pkg::quiet[copy] = rst_core_n === 1'b1 && !holding[copy];
`endif
    endfunction

    always @(rst_core_n) mark_idle();

    task automatic feed_word(input int copy, input int word);
        int beat = 0;
        word_loaded[copy] = 1'b0;
        holding[copy]     = 1'b1;
        mark_idle();
        while (beat < IN_BEATS) begin
            @(negedge clk_core);
            ch_valid[copy] = !input_pause(copy, core_cycle);
            ch_data[copy]  = channel[word * IN_BEATS + beat];
            if (ch_valid[copy] && ch_ready[copy] === 1'b1) begin
                if (beat == 0) first_beat[copy] = core_cycle;
                beat++;
            end
        end
        @(negedge clk_core);
        ch_valid[copy] = 1'b0;
        ch_data[copy]  = '0;
        word_loaded[copy] = 1'b1;

        // ch_ready stays low until the status beat is accepted.
        while (!word_returned[copy]) begin
            if (ch_ready[copy] !== 1'b0)
                fail($sformatf("copy %0d raised ch_ready before its word was returned", copy));
            @(negedge clk_core);
        end
    endtask

    task automatic take_word(input int copy, input int word);
        int          beat      = 0;
        logic        held      = 1'b0;
        logic [63:0] held_data = '0;
        logic        held_last = 1'b0;
        logic [63:0] want;
        word_returned[copy] = 1'b0;
        while (beat < OUT_BEATS) begin
            @(negedge clk_core);
            if (held && (dec_valid[copy] !== 1'b1 || dec_data[copy] !== held_data || dec_last[copy] !== held_last))
                fail($sformatf("copy %0d changed a decoded beat before it was accepted", copy));
            dec_ready[copy] = !output_pause(copy, core_cycle);
            held = 1'b0;
            if (dec_valid[copy] === 1'b1) begin
                if (!word_loaded[copy] && beat == 0)
                    fail($sformatf("copy %0d returned a beat before its word was loaded", copy));
                if (dec_ready[copy]) begin
                    want = expected[word * OUT_BEATS + beat];
                    if (dec_data[copy] !== want)
                        fail($sformatf("copy %0d word %0d beat %0d is %016h, expected %016h",
                                       copy, word, beat, dec_data[copy], want));
                    if (dec_last[copy] !== (beat == OUT_BEATS - 1))
                        fail($sformatf("copy %0d word %0d beat %0d has dec_last %b", copy, word, beat, dec_last[copy]));
                    if (beat == OUT_BEATS - 1) begin
                        status_beat[copy]   = core_cycle;
                        word_returned[copy] = 1'b1;
                    end
                    beat++;
                end
                else begin
                    held      = 1'b1;
                    held_data = dec_data[copy];
                    held_last = dec_last[copy];
                end
            end
            else if (dec_valid[copy] !== 1'b0) begin
                fail($sformatf("copy %0d dec_valid is unknown", copy));
            end
        end
        @(negedge clk_core);
        dec_ready[copy] = 1'b1;
        holding[copy]   = 1'b0;
        mark_idle();
    endtask

    task automatic decode(input int copy, input int word);
        fork
            feed_word(copy, word);
            take_word(copy, word);
        join
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    function automatic logic [COPIES-1:0] ready_pattern();
        logic [COPIES-1:0] pattern;
        for (int copy = 0; copy < COPIES; copy++) pattern[copy] = ch_ready[copy];
        return pattern;
    endfunction

    task automatic expect_ready(input logic [COPIES-1:0] want, input string what);
        ring_idle(SETTLE_CYCLES);
        @(negedge clk_core);
        if (ready_pattern() !== want)
            fail($sformatf("ch_ready is %b after %s, expected %b", ready_pattern(), what, want));
    endtask

    task automatic hold_ready(input logic [COPIES-1:0] want, input real span_ns, input string what);
        realtime finish = $realtime + span_ns * 1ns;
        while ($realtime < finish) begin
            @(negedge clk_core);
            if (ready_pattern() !== want)
                fail($sformatf("ch_ready is %b %s, expected %b", ready_pattern(), what, want));
        end
    endtask

    task automatic load_maps();
        byte_queue_t bytes;
        for (int row = 0; row < ROWS; row++) begin
            bytes.push_back(header(CMD_MAP_WRITE, HOP_ALL));
            bytes.push_back(8'(row));
            for (int position = 0; position < 32; position++)
                bytes.push_back(maps[row][8 * position +: 8]);
        end
        ring_pass(bytes, bytes, "broadcast map rows");
    endtask

    // Hop counts 0 to 7 reach the copies in order. The enables are set one
    // copy at a time and then in a pattern, which each copy's ch_ready and a
    // read of each copy's CTRL and STATUS must show.
    task automatic configure();
        logic [COPIES-1:0] pattern;

        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_ID, ID_VALUE);
            expect_register(copy, REG_RING_STATUS, 32'h0);
        end

        load_maps();

        for (int copy = 0; copy < COPIES; copy++) begin
            ring_write(5'(copy), REG_CTRL, 32'h1);
            expect_ready(COPIES'((1 << (copy + 1)) - 1), $sformatf("enabling copy %0d", copy));
        end

        ring_write(HOP_ALL, REG_CTRL, 32'h0);
        expect_ready('0, "clearing every enable");

        pattern = 8'b0101_0011;
        for (int copy = 0; copy < COPIES; copy++)
            if (pattern[copy]) ring_write(5'(copy), REG_CTRL, 32'h1);
        expect_ready(pattern, "enabling copies 0, 1, 4 and 6");
        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_CTRL, {31'b0, pattern[copy]});
            expect_register(copy, REG_STATUS, {30'b0, pattern[copy], 1'b0});
        end

        ring_write(HOP_ALL, REG_CTRL, 32'h1);
        expect_ready('1, "enabling every copy");
        expect_quiet_ring("configuration");
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Copy K decodes word K of the workload, all at once.
    task automatic run_workload();
        if (index[0] < COPIES) fail($sformatf("the workload case has %0d words for %0d copies", index[0], COPIES));
        fork
            decode(0, 0);
            decode(1, 1);
            decode(2, 2);
            decode(3, 3);
            decode(4, 4);
            decode(5, 5);
            decode(6, 6);
            decode(7, 7);
        join

        $display("FIGURE word5_cycles %0d", status_beat[FIGURE_COPY] - first_beat[FIGURE_COPY]);

        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_WORD_COUNT, 32'd1);
            expect_register(copy, REG_LAST_STATUS_LO, index[1 + copy][31:0]);
        end
        expect_register(0, REG_FAIL_COUNT, 32'd0);
        expect_register(COPIES - 1, REG_LAST_STATUS_HI, index[COPIES][63:32]);

        // A second word on the end copies, to see each return to idle and
        // take the next.
        fork
            decode(0, COPIES - 1);
            decode(COPIES - 1, 1);
        join
        expect_register(0, REG_WORD_COUNT, 32'd2);
        expect_register(COPIES - 1, REG_WORD_COUNT, 32'd2);

        @(negedge clk_core);
        if (ready_pattern() !== '1) fail($sformatf("ch_ready is %b after the workload", ready_pattern()));
        for (int copy = 0; copy < COPIES; copy++)
            if (dec_valid[copy] !== 1'b0) fail($sformatf("copy %0d still shows a decoded beat", copy));
    endtask

    task automatic decode_every_copy(input int words [COPIES]);
        fork
            decode(0, words[0]);
            decode(1, words[1]);
            decode(2, words[2]);
            decode(3, words[3]);
            decode(4, words[4]);
            decode(5, words[5]);
            decode(6, words[6]);
            decode(7, words[7]);
        join
    endtask

    // The diversity case's words on every copy: later rounds, channel and
    // snapshot restarts, the snapshot returned from a failed word, and a
    // codeword found in a round's last iteration. Each copy takes four words
    // in four passes, all copies at once: word 0 (a channel restart), word 1
    // (a snapshot restart), a failed word (2 on even copies, 5 on odd ones)
    // and word 3 or 4, each copy in its own order. A fifth pass gives every
    // copy the other failed word. A failed word reports the lowest weight of
    // all its iterations, so a parity fault in one lane tends to show in one
    // of the two, and every copy takes both.
    function automatic int diversity_word(input int copy, input int pass);
        int words [4];
        words[0] = 0;
        words[1] = 1;
        words[2] = (copy % 2 == 0) ? 2 : 5;
        words[3] = (copy % 4 < 2) ? 3 : 4;
        if (pass == 4) return (copy % 2 == 0) ? 5 : 2;
        return words[(pass + copy) % 4];
    endfunction

    task automatic run_diversity();
        int words [COPIES];
        if (index[0] < 6) fail($sformatf("the diversity case has %0d words, six are used", index[0]));
        for (int pass = 0; pass < 5; pass++) begin
            for (int copy = 0; copy < COPIES; copy++) words[copy] = diversity_word(copy, pass);
            decode_every_copy(words);
        end
        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_WORD_COUNT, 32'd5);
            expect_register(copy, REG_FAIL_COUNT, 32'd2);
            expect_register(copy, REG_LAST_STATUS_LO, index[1 + diversity_word(copy, 4)][31:0]);
            expect_register(copy, REG_LAST_STATUS_HI, index[1 + diversity_word(copy, 4)][63:32]);
        end
        @(negedge clk_core);
        if (ready_pattern() !== '1) fail($sformatf("ch_ready is %b after the diversity words", ready_pattern()));
    endtask

    // The restart case's round 1 restarts from the channel values although
    // its row carries a strength of 3, and round 2 restarts from the
    // snapshot. Each word's result changes if its restart takes the other
    // kind. Every copy decodes both words, in its own order.
    task automatic run_restart();
        int words [COPIES];
        if (index[0] < 2) fail($sformatf("the restart case has %0d words, two are used", index[0]));
        for (int pass = 0; pass < 2; pass++) begin
            for (int copy = 0; copy < COPIES; copy++) words[copy] = (copy + pass) % 2;
            decode_every_copy(words);
        end
        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_WORD_COUNT, 32'd2);
            expect_register(copy, REG_FAIL_COUNT, 32'd0);
            expect_register(copy, REG_LAST_STATUS_LO, index[1 + words[copy]][31:0]);
        end
    endtask

    // Core reset 5 ns before copy K samples the last byte of a write or the
    // address byte of a read. The ring node cannot see the reset by then, so
    // it takes the packet, and the core is in reset before the transfer can
    // reach it: the write is abandoned, the read is answered with the
    // abandoned flag and data 0, and each sets RING_STATUS.ABANDONED
    // (interface, section 8.3).
    task automatic core_reset_in_flight();
        logic [31:0] value;
        for (int copy = 0; copy < COPIES; copy++) begin
            send_with_fall(write_bytes(5'(copy), REG_CTRL, 32'h1), 1'b1, 6 + 2 * copy);
            release_reset(1'b1);
            expect_register(copy, REG_RING_STATUS, 32'h8);
            expect_register(copy, REG_CTRL, 32'h0);

            fork
                ring_read(5'(copy), REG_ID, value, 5'd1);
                fall_on_edge(1'b1, 2 + 2 * copy);
            join
            check32($sformatf("copy %0d ID read as a core reset came", copy), value, 32'h0);
            release_reset(1'b1);
            expect_register(copy, REG_RING_STATUS, 32'h8);
        end
        for (int copy = 0; copy < COPIES; copy++) expect_register(copy, REG_RING_STATUS, 32'h0);
        expect_ready('0, "core resets with packets in flight");
    endtask

    // Ring reset swept in ring cycles across a broadcast map word, from
    // before its last byte reaches u_dec0 to after it reaches u_dec7. Each
    // copy acts on the word when its last byte arrives, two cycles after the
    // copy below. The reset status and the map request both move on ring
    // edges, so at one offset for each copy they reach the core together,
    // and the core abandons the request and records it in STATUS.ABANDONED
    // (specification, section 7.3). The specification names no offset for
    // this, so the sweep expects the flag in every copy only once it ends.
    // The row is one that no round reads. STATUS is read first, so that each
    // core's last register access before the sweep is that read.
    task automatic ring_reset_sweep();
        byte_queue_t map_bytes = '{header(CMD_MAP_WRITE, HOP_ALL), 8'd40};
        for (int position = 0; position < 32; position++) map_bytes.push_back(8'(8'hA5 ^ position));
        for (int copy = 0; copy < COPIES; copy++) expect_register(copy, REG_STATUS, 32'h0);
        for (int edge_number = 29; edge_number <= 51; edge_number++) begin
            send_with_fall(map_bytes, 1'b0, edge_number);
            release_reset(1'b0);
            ring_flush();
        end
        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_STATUS, 32'h4);
            expect_register(copy, REG_STATUS, 32'h0);
            expect_register(copy, REG_RING_STATUS, 32'h0);
        end
    endtask

    task automatic run_resets();
        core_reset_in_flight();
        ring_reset_sweep();
        ring_write(HOP_ALL, REG_CTRL, 32'h1);
        expect_ready('1, "enabling every copy after the resets");
    endtask

    // The whole run has test_mode at 1, which bypasses the reset
    // synchronizers, so a reset acts at the first rising edge after its pin
    // falls (interface, sections 8.2 and 10). A core reset drops every
    // ch_ready at that edge. A ring reset that falls 5 ns before copy K
    // samples the last byte of a write finds the copy's ring node already in
    // reset, so the packet is cut: CTRL keeps its value and STATUS shows no
    // abandoned transfer.
    task automatic run_test_mode();
        @(negedge clk_core);
        if (ready_pattern() !== '1) fail($sformatf("ch_ready is %b before the core reset in test mode", ready_pattern()));
        rst_core_n = 1'b0;
        @(negedge clk_core);
        if (ready_pattern() !== '0)
            fail($sformatf("ch_ready is %b one edge into a core reset in test mode", ready_pattern()));
        release_reset(1'b1);
        expect_ready('0, "a core reset in test mode");
        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_CTRL, 32'h0);
            expect_register(copy, REG_RING_STATUS, 32'h0);
        end
        ring_write(HOP_ALL, REG_CTRL, 32'h1);
        expect_ready('1, "enabling every copy after the core reset");

        for (int copy = 0; copy < COPIES; copy++) begin
            send_with_fall(write_bytes(5'(copy), REG_CTRL, 32'h0), 1'b0, 6 + 2 * copy);
            release_reset(1'b0);
            expect_register(copy, REG_CTRL, 32'h1);
            expect_register(copy, REG_STATUS, 32'h2);
            expect_register(copy, REG_RING_STATUS, 32'h0);
        end
        expect_ready('1, "ring resets that cut a write in test mode");
    endtask

    // Packets that no copy consumes, replies and the broadcast read.
    task automatic run_ring();
        byte_queue_t map_bytes;
        logic [31:0] value;

        ring_pass('{header(CMD_NOP, 5'd3)}, '{header(CMD_NOP, 5'd3)}, "NOP");
        ring_pass('{header(3'd6, 5'd0)}, '{header(3'd6, 5'd0)}, "reserved command");
        ring_pass('{header(CMD_READ_REPLY, 5'd1), REG_ID, 8'h11, 8'h22, 8'h33, 8'h44},
                  '{header(CMD_READ_REPLY, 5'd1), REG_ID, 8'h11, 8'h22, 8'h33, 8'h44}, "foreign reply");

        ring_pass('{header(CMD_REG_READ, 5'd10), REG_ID},
                  '{header(CMD_REG_READ, 5'd2), REG_ID}, "read past the stack");
        ring_pass('{header(CMD_REG_WRITE, 5'd8), REG_CTRL, 8'h00, 8'h00, 8'h00, 8'h00},
                  '{header(CMD_REG_WRITE, 5'd0), REG_CTRL, 8'h00, 8'h00, 8'h00, 8'h00}, "write past the stack");
        map_bytes = '{header(CMD_MAP_WRITE, 5'd30), 8'd63};
        for (int position = 0; position < 32; position++) map_bytes.push_back(8'(position));
        ring_pass(map_bytes, {header(CMD_MAP_WRITE, 5'd22), map_bytes[1:$]}, "map row past the stack");
        expect_ready('1, "packets past the stack");

        // A read with the broadcast hop is answered by u_dec0 alone.
        ring_read(HOP_ALL, REG_ID, value);
        check32("broadcast read of ID", value, ID_VALUE);
        expect_quiet_ring("the broadcast read");

        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_RING_STATUS, 32'h0);
            expect_register(copy, REG_WORD_COUNT, 32'h0);
        end
        expect_register(5, 8'h1A, 32'h0);

        // Core reset alone clears every enable, and the ring still answers.
        // While each ring node sees its core in reset, a read of a core
        // register is answered at once with the abandoned flag and data 0,
        // and a write for the core is dropped, which RING_STATUS.DROPPED
        // shows afterwards (interface, section 8.3).
        @(negedge clk_core) rst_core_n = 1'b0;
        ring_idle(8);
        for (int copy = 0; copy < COPIES; copy++) begin
            ring_read(5'(copy), REG_ID, value, 5'd1);
            check32($sformatf("copy %0d ID read in a core reset", copy), value, 32'h0);
            ring_write(5'(copy), REG_CTRL, 32'h1);
        end
        ring_idle(SETTLE_CYCLES);
        @(negedge clk_core) rst_core_n = 1'b1;
        ring_idle(8);
        for (int copy = 0; copy < COPIES; copy++) expect_register(copy, REG_RING_STATUS, 32'h4);
        expect_ready('0, "a core reset");
        for (int copy = 0; copy < COPIES; copy++) expect_register(copy, REG_CTRL, 32'h0);
        ring_write(HOP_ALL, REG_CTRL, 32'h1);
        expect_ready('1, "enabling every copy after the core reset");

        // Ring reset alone leaves every core enabled.
        @(negedge clk_ring) rst_ring_n = 1'b0;
        hold_ready('1, 100.0, "during a ring reset");
        @(negedge clk_ring) rst_ring_n = 1'b1;
        hold_ready('1, 80.0, "after a ring reset");
        for (int copy = 0; copy < COPIES; copy++) begin
            expect_register(copy, REG_RING_STATUS, 32'h0);
            expect_register(copy, REG_CTRL, 32'h1);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        string test;

        if (!$value$plusargs("test=%s", test)) test = "workload";
        test_mode = test == "test_mode";
        case (test)
            "diversity": load_case("diversity");
            "restart":   load_case("restart");
            default:     load_case("workload");
        endcase

        // Both resets together for well over their minimum lengths, with
        // both clocks running.
        #200ns;
        @(negedge clk_core) rst_core_n = 1'b1;
        @(negedge clk_ring) rst_ring_n = 1'b1;
        ring_idle(8);
        expect_quiet_ring("the reset");

        configure();

        case (test)
            "workload":  run_workload();
            "ring":      run_ring();
            "diversity": run_diversity();
            "restart":   run_restart();
            "resets":    run_resets();
            "test_mode": run_test_mode();
            default:     fail($sformatf("unknown test %s", test));
        endcase

        expect_quiet_ring(test);
`ifdef IDLE_WATCH
        errors += idle_watch_pkg::verdict(COPIES);
`endif

        if (errors == 0) $display("BENCH PASS");
        else             $display("BENCH FAIL: %0d errors in test=%s", errors, test);
        $finish;
    end

endmodule
