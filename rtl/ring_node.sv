// ============================================================================
// ring_node.sv   Configuration ring node, ring clock domain
// ============================================================================

module ring_node (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,

    output logic         ring_reset_status,
    input  logic         core_reset_status,

    output logic         reg_req,
    output logic         reg_write,
    output logic [7:0]   reg_addr,
    output logic [31:0]  reg_wdata,
    input  logic         reg_ack,
    input  logic [31:0]  reg_rdata,

    output logic         map_req,
    output logic [5:0]   map_row,
    output logic [255:0] map_data,
    input  logic         map_ack
);

    // ------------------------------------------------------------------------
    // Packet format
    // ------------------------------------------------------------------------

    localparam logic [2:0] CMD_REG_WRITE  = 3'd1;
    localparam logic [2:0] CMD_REG_READ   = 3'd2;
    localparam logic [2:0] CMD_MAP_WRITE  = 3'd3;
    localparam logic [2:0] CMD_READ_REPLY = 3'd4;

    localparam logic [4:0] HOP_HERE      = 5'd0;
    localparam logic [4:0] HOP_BROADCAST = 5'd31;

    localparam logic [7:0] ADDR_RING_STATUS = 8'h80;

    localparam logic [5:0] LENGTH_REG_WRITE  = 6'd5;
    localparam logic [5:0] LENGTH_REG_READ   = 6'd1;
    localparam logic [5:0] LENGTH_MAP_WRITE  = 6'd33;
    localparam logic [5:0] LENGTH_READ_REPLY = 6'd5;

    localparam logic [2:0] REPLY_BYTES = 3'd5;

    // ------------------------------------------------------------------------
    // Reset status and core reset
    // ------------------------------------------------------------------------

    logic reset_status;
    logic core_in_reset;
    logic hold;

    always_ff @(posedge clk) begin
        reset_status <= !rst_n;
    end

    assign ring_reset_status = reset_status;

    sync_2ff u_sync_core_reset (
        .clk (clk),
        .d   (core_reset_status),
        .q   (core_in_reset)
    );

    assign hold = reset_status | core_in_reset;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // Not reset, so the first cycle after reset sees a true sample of the pin
    // and a packet cut by the reset is never taken for an idle gap.
    logic       in_valid;
    logic [7:0] in_data;

    always_ff @(posedge clk) begin
        in_valid <= ring_in_valid;
        in_data  <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    logic [2:0] header_command;
    logic [4:0] header_hop;
    logic       header_addressed;
    logic       header_take;
    logic       header_pass;
    logic [4:0] header_next_hop;
    logic [5:0] header_length;

    assign header_command = in_data[7:5];
    assign header_hop     = in_data[4:0];

    always_comb begin
        header_addressed = (header_command == CMD_REG_WRITE) | (header_command == CMD_REG_READ) | (header_command == CMD_MAP_WRITE);
        header_take      = header_addressed & ((header_hop == HOP_HERE) | (header_hop == HOP_BROADCAST));
        header_pass      = !header_addressed | ((header_hop != HOP_HERE) & !((header_hop == HOP_BROADCAST) & (header_command == CMD_REG_READ)));
        header_next_hop  = header_hop;
        if (header_addressed & (header_hop != HOP_BROADCAST)) begin
            header_next_hop = header_hop - 5'd1;
        end
        case (header_command)
            CMD_REG_WRITE:  header_length = LENGTH_REG_WRITE;
            CMD_REG_READ:   header_length = LENGTH_REG_READ;
            CMD_MAP_WRITE:  header_length = LENGTH_MAP_WRITE;
            CMD_READ_REPLY: header_length = LENGTH_READ_REPLY;
            default:        header_length = 6'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Parser state
    // ------------------------------------------------------------------------

    logic       discard;
    logic       in_packet;
    logic [5:0] remaining;
    logic       first;
    logic [2:0] command;
    logic       forward;
    logic       consume;

    logic       reply_ready;
    logic [2:0] emit_left;
    logic       emit_start;
    logic       emit_now;
    logic       emit_drop;

    logic       header_cycle;
    logic       payload_cycle;
    logic       abort_cycle;
    logic       consume_byte;
    logic       last_byte;
    logic       consume_kill;

    assign emit_drop     = in_valid & (emit_left != 3'd0);
    assign header_cycle  = in_valid & !discard & !in_packet & (emit_left == 3'd0);
    assign payload_cycle = in_valid & in_packet & (emit_left == 3'd0);
    assign abort_cycle   = !in_valid & in_packet;
    assign consume_byte  = payload_cycle & consume;
    assign last_byte     = remaining == 6'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discard   <= 1'b1;
            in_packet <= 1'b0;
            remaining <= 6'd0;
            first     <= 1'b0;
            command   <= 3'd0;
            forward   <= 1'b0;
            consume   <= 1'b0;
        end
        else if (emit_drop) begin
            discard   <= 1'b1;
            in_packet <= 1'b0;
        end
        else if (discard) begin
            discard <= in_valid;
        end
        else if (!in_valid) begin
            in_packet <= 1'b0;
        end
        else if (!in_packet) begin
            in_packet <= header_length != 6'd0;
            remaining <= header_length;
            first     <= 1'b1;
            command   <= header_command;
            forward   <= header_pass;
            consume   <= header_take;
        end
        else begin
            remaining <= remaining - 6'd1;
            first     <= 1'b0;
            in_packet <= !last_byte;
            consume   <= consume & !consume_kill;
        end
    end

    // ------------------------------------------------------------------------
    // Register request assembly
    // ------------------------------------------------------------------------

    logic        reg_command;
    logic        reg_byte;
    logic        reg_last;
    logic [7:0]  packet_address;
    logic        packet_local;
    logic        reply_busy;
    logic        read_in_flight;

    logic        request_ready;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_data;

    logic        reg_busy;
    logic        reg_outstanding;
    logic        reg_launch;
    logic        reg_done;

    assign reg_command    = (command == CMD_REG_WRITE) | (command == CMD_REG_READ);
    assign reg_byte       = consume_byte & reg_command & !request_ready;
    assign reg_last       = reg_byte & last_byte;
    assign packet_address = first ? in_data : request_address;
    assign packet_local   = packet_address == ADDR_RING_STATUS;
    assign read_in_flight = (request_ready & !request_write) | (reg_outstanding & !reg_write);
    assign reply_busy     = reply_ready | (emit_left != 3'd0) | read_in_flight;

    logic accept_write;
    logic accept_read;
    logic local_read;
    logic reset_read;
    logic reset_write;
    logic read_overrun;

    always_comb begin
        accept_write = 1'b0;
        accept_read  = 1'b0;
        local_read   = 1'b0;
        reset_read   = 1'b0;
        reset_write  = 1'b0;
        read_overrun = 1'b0;
        if (reg_last & (command == CMD_REG_WRITE) & !packet_local) begin
            reset_write  = core_in_reset;
            accept_write = !core_in_reset;
        end
        if (reg_last & (command == CMD_REG_READ)) begin
            read_overrun = reply_busy;
            local_read   = !reply_busy & packet_local;
            reset_read   = !reply_busy & !packet_local & core_in_reset;
            accept_read  = !reply_busy & !packet_local & !core_in_reset;
        end
    end

    always_ff @(posedge clk) begin
        if (reg_byte & first) begin
            request_address <= in_data;
        end
        if (reg_byte & !first) begin
            request_data <= {in_data, request_data[31:8]};
        end
    end

    assign reg_launch = request_ready & !reg_busy & !reg_outstanding & !hold;
    assign reg_done   = reg_outstanding & !reg_busy & !hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_ready <= 1'b0;
            request_write <= 1'b0;
        end
        else if (accept_write | accept_read) begin
            request_ready <= 1'b1;
            request_write <= accept_write;
        end
        else if (reg_launch | core_in_reset) begin
            request_ready <= 1'b0;
        end
    end

    // Held request
    always_ff @(posedge clk) begin
        if (reg_launch) begin
            reg_write <= request_write;
            reg_addr  <= request_address;
            reg_wdata <= request_data;
        end
    end

    hs_src u_reg_hs (
        .clk         (clk),
        .hold        (hold),
        .start       (reg_launch),
        .ack_async   (reg_ack),
        .req         (reg_req),
        .busy        (reg_busy),
        .outstanding (reg_outstanding)
    );

    // ------------------------------------------------------------------------
    // Map word staging
    // ------------------------------------------------------------------------

    logic       map_command;
    logic       map_busy;
    logic       map_blocked;
    logic       map_outstanding;
    logic       map_launch;
    logic       map_drop;
    logic       map_overrun;
    logic       staging_shift;
    logic       staging_clk;
    logic [5:0] row_next;

    // While the core is in reset its falling acknowledge makes the channel
    // look busy. The word will be dropped anyway, so the staging may shift.
    assign map_command   = command == CMD_MAP_WRITE;
    assign map_blocked   = map_busy & !core_in_reset;
    assign map_overrun   = consume_byte & map_command & !first & map_blocked;
    assign staging_shift = consume_byte & map_command & !first & !map_blocked;
    assign map_launch    = staging_shift & last_byte & !core_in_reset;
    assign map_drop      = staging_shift & last_byte & core_in_reset;

    always_ff @(posedge clk) begin
        if (consume_byte & map_command & first) begin
            row_next <= in_data[5:0];
        end
        if (map_launch) begin
            map_row <= row_next;
        end
    end

    clk_gate u_staging_gate (
        .clk     (clk),
        .en      (staging_shift | !rst_n),
        .test_en (scan_en),
        .gclk    (staging_clk)
    );

    // Bytes enter at the top, so M0 ends at bits 7:0 after the 32nd byte.
    always_ff @(posedge staging_clk) begin
        map_data <= {in_data, map_data[255:8]};
    end

    hs_src u_map_hs (
        .clk         (clk),
        .hold        (hold),
        .start       (map_launch),
        .ack_async   (map_ack),
        .req         (map_req),
        .busy        (map_busy),
        .outstanding (map_outstanding)
    );

    // ------------------------------------------------------------------------
    // Packet kill
    // ------------------------------------------------------------------------

    logic reg_overrun;

    assign reg_overrun  = consume_byte & reg_command & request_ready;
    assign consume_kill = reg_overrun | map_overrun;

    // ------------------------------------------------------------------------
    // RING_STATUS
    // ------------------------------------------------------------------------

    logic [3:0] ring_status;
    logic [3:0] status_set;
    logic       abandon_read;
    logic       abandon_any;

    assign abandon_read = core_in_reset & read_in_flight;
    assign abandon_any  = core_in_reset & (request_ready | reg_outstanding | map_outstanding);

    assign status_set[0] = emit_drop | reg_overrun | map_overrun | read_overrun;
    assign status_set[1] = abort_cycle & consume;
    assign status_set[2] = reset_write | map_drop;
    assign status_set[3] = abandon_any;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_status <= 4'd0;
        end
        else if (local_read) begin
            ring_status <= status_set;
        end
        else begin
            ring_status <= ring_status | status_set;
        end
    end

    // ------------------------------------------------------------------------
    // Read reply
    // ------------------------------------------------------------------------

    logic [47:0] reply_shift;
    logic        reply_load;
    logic        reply_abandoned;
    logic [7:0]  reply_address;
    logic [31:0] reply_value;

    always_comb begin
        reply_load      = 1'b1;
        reply_abandoned = 1'b0;
        reply_address   = packet_address;
        reply_value     = 32'd0;
        if (reg_done & !reg_write) begin
            reply_address = reg_addr;
            reply_value   = reg_rdata;
        end
        else if (abandon_read) begin
            reply_abandoned = 1'b1;
            reply_address   = request_ready ? request_address : reg_addr;
        end
        else if (local_read) begin
            reply_value = {28'd0, ring_status};
        end
        else if (reset_read) begin
            reply_abandoned = 1'b1;
        end
        else begin
            reply_load = 1'b0;
        end
    end

    assign emit_start = reply_ready & (emit_left == 3'd0) & !in_valid;
    assign emit_now   = emit_start | (emit_left != 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reply_ready <= 1'b0;
            emit_left   <= 3'd0;
        end
        else begin
            if (reply_load) begin
                reply_ready <= 1'b1;
            end
            else if (emit_start) begin
                reply_ready <= 1'b0;
            end
            if (emit_start) begin
                emit_left <= REPLY_BYTES;
            end
            else if (emit_left != 3'd0) begin
                emit_left <= emit_left - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reply_load) begin
            reply_shift <= {reply_value, reply_address, CMD_READ_REPLY, 4'd0, reply_abandoned};
        end
        else if (emit_now) begin
            reply_shift <= {8'd0, reply_shift[47:8]};
        end
    end

    // ------------------------------------------------------------------------
    // Output register and lockup latches
    // ------------------------------------------------------------------------

    logic       out_valid;
    logic [7:0] out_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= 8'd0;
        end
        else if (emit_now) begin
            out_valid <= 1'b1;
            out_data  <= reply_shift[7:0];
        end
        else if (header_cycle & header_pass) begin
            out_valid <= 1'b1;
            out_data  <= {header_command, header_next_hop};
        end
        else if (payload_cycle & forward) begin
            out_valid <= 1'b1;
            out_data  <= in_data;
        end
        else begin
            out_valid <= 1'b0;
            out_data  <= 8'd0;
        end
    end

    // The latches open while the clock is low, so the outputs change on the
    // falling edge and the next copy gets half a period of hold margin.
    DLLx1_ASAP7_75t_SL u_valid_latch (
        .D   (out_valid),
        .CLK (clk),
        .Q   (ring_out_valid)
    );

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_data_latch
        DLLx1_ASAP7_75t_SL u_latch (
            .D   (out_data[bit_index]),
            .CLK (clk),
            .Q   (ring_out_data[bit_index])
        );
    end

endmodule
