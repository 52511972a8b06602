// ----------------------------------------------------------------------------
// ring_host.sv
// Ring controller model of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_host (
  input  logic       clk_ring,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  // ==========================================================================
  // Packet format
  // ==========================================================================

  localparam logic [2:0] CMD_REG_WRITE  = 3'd1;
  localparam logic [2:0] CMD_REG_READ   = 3'd2;
  localparam logic [2:0] CMD_MAP_WRITE  = 3'd3;
  localparam logic [2:0] CMD_READ_REPLY = 3'd4;

  localparam int MAX_BYTES     = 34;
  localparam int REPLY_TIMEOUT = 400;
  localparam int REPLY_LATENCY = 10;

  typedef logic [8*MAX_BYTES-1:0] packet_t;

  function automatic int packet_length(input logic [2:0] command);
    case (command)
      CMD_REG_WRITE:  return 6;
      CMD_REG_READ:   return 2;
      CMD_MAP_WRITE:  return 34;
      CMD_READ_REPLY: return 6;
      default:        return 1;
    endcase
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  int      errors;
  bit      listen;
  longint  ring_cycle;

  packet_t received      [$];
  int      received_size [$];
  bit      received_cut  [$];
  longint  received_at   [$];
  bit      received_idle [$];

  packet_t partial;
  int      partial_count;
  int      partial_length;
  longint  partial_at;
  bit      partial_idle;
  bit      valid_before;
  longint  header_cycle;
  longint  last_cycle;

  initial begin
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
    errors        = 0;
    listen        = 1'b0;
    ring_cycle    = 0;
    partial_count = 0;
    valid_before  = 1'b0;
  end

  // Failures are counted and the first few printed, so that a run goes on to
  // its end and shows every kind of fault together with its figures.
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR [%0.1f ns] %m: %s", $realtime / 1ns, message);
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // The node launches ring_out on the falling edge, so it is sampled on the
  // rising edge, half a period after it changed.
  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
    if (!listen) begin
      partial_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data)) begin
        fail("ring_out_data is unknown while ring_out_valid is high");
      end
      if (partial_count == 0) begin
        partial        = '0;
        partial_length = packet_length(ring_out_data[7:5]);
        partial_at     = ring_cycle;
        partial_idle   = !valid_before;
      end
      partial[8*partial_count +: 8] = ring_out_data;
      partial_count++;
      if (partial_count == partial_length) begin
        received.push_back(partial);
        received_size.push_back(partial_count);
        received_cut.push_back(1'b0);
        received_at.push_back(partial_at);
        received_idle.push_back(partial_idle);
        partial_count = 0;
      end
    end else if (partial_count != 0) begin
      received.push_back(partial);
      received_size.push_back(partial_count);
      received_cut.push_back(1'b1);
      received_at.push_back(partial_at);
      received_idle.push_back(partial_idle);
      partial_count = 0;
    end
    valid_before = listen && ring_out_valid === 1'b1;
  end

  // ==========================================================================
  // Sending
  // ==========================================================================

  // Bytes are driven on the falling edge, half a period before the node
  // samples them. The cycle numbers of the header and the last byte are kept
  // for the latency checks.
  task automatic send_bytes(input packet_t bytes, input int count, input bit hold_valid = 1'b0,
                            input bit immediate = 1'b0);
    for (int i = 0; i < count; i++) begin
      if (!(immediate && i == 0 && clk_ring === 1'b0)) @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[8*i +: 8];
      if (i == 0) header_cycle = ring_cycle + 1;
      last_cycle = ring_cycle + 1;
    end
    if (!hold_valid) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
    end
  endtask

  function automatic packet_t reg_write_packet(input logic [4:0] hop, input logic [7:0] address,
                                               input logic [31:0] data);
    packet_t bytes = '0;
    bytes[7:0]   = {CMD_REG_WRITE, hop};
    bytes[15:8]  = address;
    bytes[47:16] = data;
    return bytes;
  endfunction

  function automatic packet_t map_write_packet(input logic [4:0] hop, input logic [7:0] row,
                                               input logic [255:0] word);
    packet_t bytes = '0;
    bytes[7:0]    = {CMD_MAP_WRITE, hop};
    bytes[15:8]   = row;
    bytes[271:16] = word;
    return bytes;
  endfunction

  function automatic packet_t reg_read_packet(input logic [4:0] hop, input logic [7:0] address);
    packet_t bytes = '0;
    bytes[7:0]  = {CMD_REG_READ, hop};
    bytes[15:8] = address;
    return bytes;
  endfunction

  task automatic reg_write(input logic [4:0] hop, input logic [7:0] address, input logic [31:0] data,
                           input bit hold_valid = 1'b0);
    send_bytes(reg_write_packet(hop, address, data), 6, hold_valid);
  endtask

  task automatic map_write(input logic [4:0] hop, input logic [7:0] row, input logic [255:0] word,
                           input bit hold_valid = 1'b0);
    send_bytes(map_write_packet(hop, row, word), 34, hold_valid);
  endtask

  // ==========================================================================
  // Receiving
  // ==========================================================================

  function automatic int pending();
    return received.size();
  endfunction

  task automatic clear();
    received.delete();
    received_size.delete();
    received_cut.delete();
    received_at.delete();
    received_idle.delete();
  endtask

  // Waits for the next packet out of the ring, at most timeout ring cycles.
  longint taken_at;
  bit     taken_idle;

  task automatic take(input int timeout, output packet_t bytes, output int count, output bit cut,
                      output bit found);
    int waited = 0;
    while (received.size() == 0 && waited < timeout) begin
      @(posedge clk_ring);
      #1ps;
      waited++;
    end
    found = received.size() != 0;
    bytes = '0;
    count = 0;
    cut   = 1'b0;
    if (found) begin
      bytes = received.pop_front();
      count = received_size.pop_front();
      cut   = received_cut.pop_front();
      taken_at   = received_at.pop_front();
      taken_idle = received_idle.pop_front();
    end
  endtask

  // Sends a register read and returns its reply, which must leave the ring
  // within the reply latency after an idle cycle. Any other packet that leaves
  // the ring first is an error.
  task automatic reg_read(input logic [4:0] hop, input logic [7:0] address, output logic [31:0] data,
                          output logic [4:0] flags, input int latency = REPLY_LATENCY);
    packet_t bytes;
    int      count;
    bit      cut;
    bit      found;
    longint  address_cycle;
    data  = 'x;
    flags = 'x;
    send_bytes(reg_read_packet(hop, address), 2);
    address_cycle = last_cycle;
    take(REPLY_TIMEOUT, bytes, count, cut, found);
    if (!found) begin
      fail($sformatf("no reply to the read of register 0x%02h (hop %0d)", address, hop));
    end else if (cut || count != 6 || bytes[7:5] != CMD_READ_REPLY || bytes[15:8] != address) begin
      fail($sformatf("bad reply to the read of register 0x%02h: %0d bytes, cut %0d, header 0x%02h, %s 0x%02h",
                     address, count, cut, bytes[7:0], "address", bytes[15:8]));
    end else begin
      data  = bytes[47:16];
      flags = bytes[4:0];
      if ($isunknown(bytes[47:0])) begin
        fail($sformatf("reply to the read of register 0x%02h has unknown bits: %h", address, bytes[47:0]));
      end
      if (taken_at - address_cycle > longint'(latency)) begin
        fail($sformatf("reply to the read of register 0x%02h sampled %0d ring cycles after its address byte",
                       address, taken_at - address_cycle));
      end
      if (!taken_idle) begin
        fail($sformatf("reply to the read of register 0x%02h follows a valid byte with no idle cycle",
                       address));
      end
    end
  endtask

  // Reads a register and compares it with the expected value under a mask.
  task automatic reg_check(input logic [4:0] hop, input logic [7:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    logic [4:0]  flags;
    reg_read(hop, address, data, flags);
    if (flags !== 5'd0) begin
      fail($sformatf("read of register 0x%02h (hop %0d) returned flags 0x%02h, expected 0", address, hop,
                     flags));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%02h (hop %0d): expected 0x%08h under mask 0x%08h, got 0x%08h",
                     address, hop, expected, mask, data));
    end
  endtask

  // Fails if any packet leaves the ring within the given number of cycles.
  task automatic expect_quiet(input int cycles, input string context_text);
    repeat (cycles) @(posedge clk_ring);
    #1ps;
    if (received.size() != 0 || partial_count != 0) begin
      fail($sformatf("unexpected packet out of the ring %s: header 0x%02h, %0d bytes",
                     context_text, received.size() != 0 ? received[0][7:0] : partial[7:0],
                     received.size() != 0 ? received_size[0] : partial_count));
    end
  endtask

endmodule
