// ============================================================================
// cfg_regs.sv   Core registers and ring handshake ends
// ============================================================================

module cfg_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         ring_reset_status,
    output logic         core_reset_status,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         map_req,
    input  logic [5:0]   map_row,
    input  logic [255:0] map_data,
    output logic         map_ack,

    output logic         enable,
    output logic         map_wr_req,
    output logic [5:0]   map_wr_row,
    output logic [255:0] map_wr_data,
    input  logic         map_wr_done,
    input  logic         busy,
    input  logic         word_done,
    input  logic [63:0]  word_status
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0]  ADDR_CTRL           = 8'h00;
    localparam logic [7:0]  ADDR_STATUS         = 8'h04;
    localparam logic [7:0]  ADDR_WORD_COUNT     = 8'h08;
    localparam logic [7:0]  ADDR_FAIL_COUNT     = 8'h0C;
    localparam logic [7:0]  ADDR_LAST_STATUS_LO = 8'h10;
    localparam logic [7:0]  ADDR_LAST_STATUS_HI = 8'h14;
    localparam logic [7:0]  ADDR_ID             = 8'h18;

    localparam logic [31:0] ID_VALUE            = 32'h4B4C_0001;

    // ------------------------------------------------------------------------
    // Reset status and ring reset
    // ------------------------------------------------------------------------

    // The toggles are cleared from reset_hold, one cycle behind the exported
    // status, so the ring sees the status before a falling acknowledge. A
    // falling acknowledge seen first would look like a finished transfer.
    logic reset_hold;
    logic ring_in_reset;
    logic ring_in_reset_last;
    logic hold;
    logic ready;

    always_ff @(posedge clk) begin
        core_reset_status <= !rst_n;
        reset_hold        <= core_reset_status;
    end

    sync_2ff u_sync_ring_reset (
        .clk (clk),
        .d   (ring_reset_status),
        .q   (ring_in_reset)
    );

    always_ff @(posedge clk) begin
        ring_in_reset_last <= ring_in_reset;
    end

    assign hold  = reset_hold | ring_in_reset;
    assign ready = rst_n & !core_reset_status & !reset_hold & !ring_in_reset;

    // ------------------------------------------------------------------------
    // Register request
    // ------------------------------------------------------------------------

    logic        reg_pending;
    logic        map_pending;
    logic        reg_capture;
    logic        reg_serve;
    logic        request_write;
    logic [7:0]  request_address;
    logic        request_enable;

    assign reg_capture = ready & reg_pending & !reg_serve;

    hs_dst u_reg_hs (
        .clk       (clk),
        .hold      (hold),
        .take      (reg_serve & ready),
        .req_async (reg_req),
        .ack       (reg_ack),
        .pending   (reg_pending)
    );

    always_ff @(posedge clk) begin
        if (reg_capture) begin
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_enable  <= reg_wdata[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_serve <= 1'b0;
        end
        else begin
            reg_serve <= reg_capture;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        serve_write;
    logic        serve_read;
    logic        abandoned;
    logic        abandon;
    logic [31:0] word_count;
    logic [31:0] fail_count;
    logic [63:0] last_status;

    assign serve_write = reg_serve & ready & request_write;
    assign serve_read  = reg_serve & ready & !request_write;
    assign abandon     = ring_in_reset & !ring_in_reset_last & (reg_pending | reg_serve | map_pending);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end
        else if (serve_write & (request_address == ADDR_CTRL)) begin
            enable <= request_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            abandoned <= 1'b0;
        end
        else if (abandon) begin
            abandoned <= 1'b1;
        end
        else if (serve_read & (request_address == ADDR_STATUS)) begin
            abandoned <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_count  <= 32'd0;
            fail_count  <= 32'd0;
            last_status <= 64'd0;
        end
        else if (word_done) begin
            word_count  <= word_count + 32'd1;
            fail_count  <= fail_count + {31'd0, word_status[1]};
            last_status <= word_status;
        end
    end

    // Read data
    // Never reset, so a core reset cannot change a value that the ring is
    // still sampling.
    logic [31:0] read_value;

    always_comb begin
        case (request_address)
            ADDR_CTRL:           read_value = {31'd0, enable};
            ADDR_STATUS:         read_value = {29'd0, abandoned, enable, busy};
            ADDR_WORD_COUNT:     read_value = word_count;
            ADDR_FAIL_COUNT:     read_value = fail_count;
            ADDR_LAST_STATUS_LO: read_value = last_status[31:0];
            ADDR_LAST_STATUS_HI: read_value = last_status[63:32];
            ADDR_ID:             read_value = ID_VALUE;
            default:             read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (serve_read) begin
            reg_rdata <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Map word
    // ------------------------------------------------------------------------

    logic map_capture;
    logic map_clk;

    assign map_capture = ready & map_pending & !map_wr_req;

    hs_dst u_map_hs (
        .clk       (clk),
        .hold      (hold),
        .take      (map_capture),
        .req_async (map_req),
        .ack       (map_ack),
        .pending   (map_pending)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            map_wr_req <= 1'b0;
        end
        else if (map_capture) begin
            map_wr_req <= 1'b1;
        end
        else if (map_wr_done) begin
            map_wr_req <= 1'b0;
        end
    end

    clk_gate u_map_gate (
        .clk     (clk),
        .en      (map_capture | !rst_n),
        .test_en (scan_en),
        .gclk    (map_clk)
    );

    // Cleared while in reset, when the gate is held open.
    always_ff @(posedge map_clk) begin
        map_wr_row  <= map_row & {6{rst_n}};
        map_wr_data <= map_data & {256{rst_n}};
    end

endmodule
