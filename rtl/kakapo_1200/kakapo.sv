// ----------------------------------------------------------------------------
// kakapo.sv
// Layered LDPC decoder block, speed grade 1200
// ----------------------------------------------------------------------------

module kakapo (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] ch_data,
  input  logic         ch_valid,
  output logic         ch_ready,

  output logic [63:0]  dec_data,
  output logic         dec_last,
  output logic         dec_valid,
  input  logic         dec_ready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  localparam int LANES = 64;
  localparam int COPIES = LANES / 16;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_rst_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_n_pin (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // --------------------------------------------------------------------------
  // Ring node and registers
  // --------------------------------------------------------------------------

  logic         ring_reset_status;
  logic         core_reset_status;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         map_req;
  logic [5:0]   map_row;
  logic [255:0] map_data;
  logic         map_ack;

  ring_node u_ring (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .scan_en           (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .ring_reset_status (ring_reset_status),
    .core_reset_status (core_reset_status),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .map_req           (map_req),
    .map_row           (map_row),
    .map_data          (map_data),
    .map_ack           (map_ack)
  );

  logic         enable;
  logic         map_wr_req;
  logic [5:0]   map_wr_row;
  logic [255:0] map_wr_data;
  logic         map_wr_done;
  logic         busy;
  logic         word_done;
  logic [63:0]  word_status;

  cfg_regs u_cfg (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ring_reset_status (ring_reset_status),
    .core_reset_status (core_reset_status),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .map_req           (map_req),
    .map_row           (map_row),
    .map_data          (map_data),
    .map_ack           (map_ack),
    .enable            (enable),
    .map_wr_req        (map_wr_req),
    .map_wr_row        (map_wr_row),
    .map_wr_data       (map_wr_data),
    .map_wr_done       (map_wr_done),
    .busy              (busy),
    .word_done         (word_done),
    .word_status       (word_status)
  );

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Every gate is held open during reset, so the flops behind it reset too.
  logic core_rst;
  logic pipe_active;
  logic transfer_busy;
  logic transfer_start;
  logic map_capture;
  logic map_spread;
  logic decoding;
  logic unloading;
  logic layer_start;
  logic load_done;
  logic counting;
  logic decide_take;

  logic clk_lanes;
  logic clk_cnu;
  logic clk_shift;
  logic clk_synd;
  logic clk_cns;
  logic clk_map_stage;
  logic clk_map_copy;
  logic clk_count;
  logic clk_decide;
  logic clk_word;
  logic clk_out;
  logic clk_chin;

  assign core_rst = !core_rst_n;

  clk_gate u_cg_lanes     (.clk(clk_core), .en(pipe_active | core_rst),                    .test_en(scan_en), .gclk(clk_lanes));
  clk_gate u_cg_cnu       (.clk(clk_core), .en(pipe_active | core_rst),                    .test_en(scan_en), .gclk(clk_cnu));
  clk_gate u_cg_shift     (.clk(clk_core), .en(pipe_active | core_rst),                    .test_en(scan_en), .gclk(clk_shift));
  clk_gate u_cg_synd      (.clk(clk_core), .en(pipe_active | layer_start | core_rst),      .test_en(scan_en), .gclk(clk_synd));
  clk_gate u_cg_cns       (.clk(clk_core), .en(transfer_start | transfer_busy | core_rst), .test_en(scan_en), .gclk(clk_cns));
  clk_gate u_cg_map_stage (.clk(clk_core), .en(map_capture | core_rst),                    .test_en(scan_en), .gclk(clk_map_stage));
  clk_gate u_cg_map_copy  (.clk(clk_core), .en(map_spread | core_rst),                     .test_en(scan_en), .gclk(clk_map_copy));
  clk_gate u_cg_count     (.clk(clk_core), .en(counting | core_rst),                       .test_en(scan_en), .gclk(clk_count));
  clk_gate u_cg_decide    (.clk(clk_core), .en(decide_take | core_rst),                    .test_en(scan_en), .gclk(clk_decide));
  clk_gate u_cg_word      (.clk(clk_core), .en(decoding | load_done | core_rst),           .test_en(scan_en), .gclk(clk_word));
  clk_gate u_cg_out       (.clk(clk_core), .en(unloading | core_rst),                      .test_en(scan_en), .gclk(clk_out));
  clk_gate u_cg_chin      (.clk(clk_core), .en(ch_ready | core_rst),                       .test_en(scan_en), .gclk(clk_chin));

  // --------------------------------------------------------------------------
  // Channel input
  // --------------------------------------------------------------------------

  logic         in_ch_wr_en;
  logic [7:0]   in_ch_wr_addr;
  logic [127:0] in_ch_wr_data;
  logic [2:0]   in_sum_wr_en;
  logic [5:0]   in_sum_wr_addr;
  logic         loading;

  chan_in u_chan_in (
    .clk          (clk_core),
    .clk_data     (clk_chin),
    .rst_n        (core_rst_n),
    .enable       (enable),
    .out_done     (word_done),
    .status_shown (dec_valid & dec_last),
    .dec_ready    (dec_ready),
    .ch_data      (ch_data),
    .ch_valid     (ch_valid),
    .ch_ready     (ch_ready),
    .ch_wr_en     (in_ch_wr_en),
    .ch_wr_addr   (in_ch_wr_addr),
    .ch_wr_data   (in_ch_wr_data),
    .sum_wr_en    (in_sum_wr_en),
    .sum_wr_addr  (in_sum_wr_addr),
    .load_done    (load_done),
    .loading      (loading)
  );

  assign busy = loading | decoding;

  // --------------------------------------------------------------------------
  // Round sequencer
  // --------------------------------------------------------------------------

  logic         map_rd_en;
  logic [5:0]   map_rd_addr;
  logic [255:0] map_rd_data;
  logic         map_wr_en;
  logic [5:0]   map_wr_addr;
  logic         snap_pending;
  logic         iteration_go;
  logic         iteration_stop;
  logic [10:0]  weight;
  logic         weight_valid;
  logic         out_start;
  logic         out_from_snapshot;

  logic [2:0]   rs_sum_rd_en;
  logic [5:0]   rs_sum_rd_addr;
  logic         rs_ch_rd_en;
  logic [7:0]   rs_ch_rd_addr;
  logic [2:0]   rs_sum_wr_en;
  logic [5:0]   rs_sum_wr_addr;
  logic [255:0] rs_sum_wr_data;
  logic         rs_snap_rd_en;
  logic [7:0]   rs_snap_rd_addr;
  logic         rs_snap_wr_en;
  logic [7:0]   rs_snap_wr_addr;
  logic         rs_decide_take;
  logic         rs_decide_from_snapshot;
  logic [63:0]  decisions;
  logic [63:0]  decisions_now;

  round_seq u_round_seq (
    .clk                  (clk_core),
    .clk_word             (clk_word),
    .rst_n                (core_rst_n),
    .load_done            (load_done),
    .out_done             (word_done),
    .out_start            (out_start),
    .out_from_snapshot    (out_from_snapshot),
    .status               (word_status),
    .decoding             (decoding),
    .unloading            (unloading),
    .map_rd_en            (map_rd_en),
    .map_rd_addr          (map_rd_addr),
    .map_control          (map_rd_data[202:192]),
    .map_wr_en            (map_wr_en),
    .map_wr_addr          (map_wr_addr),
    .map_wr_req           (map_wr_req),
    .map_wr_row           (map_wr_row),
    .map_wr_done          (map_wr_done),
    .map_capture          (map_capture),
    .map_spread           (map_spread),
    .layer_start          (layer_start),
    .snap_pending         (snap_pending),
    .iteration_go         (iteration_go),
    .iteration_stop       (iteration_stop),
    .weight               (weight),
    .weight_valid         (weight_valid),
    .sum_rd_en            (rs_sum_rd_en),
    .sum_rd_addr          (rs_sum_rd_addr),
    .ch_rd_en             (rs_ch_rd_en),
    .ch_rd_addr           (rs_ch_rd_addr),
    .sum_wr_en            (rs_sum_wr_en),
    .sum_wr_addr          (rs_sum_wr_addr),
    .sum_wr_data          (rs_sum_wr_data),
    .snap_rd_en           (rs_snap_rd_en),
    .snap_rd_addr         (rs_snap_rd_addr),
    .snap_wr_en           (rs_snap_wr_en),
    .snap_wr_addr         (rs_snap_wr_addr),
    .decide_take          (rs_decide_take),
    .decide_from_snapshot (rs_decide_from_snapshot),
    .decisions            (decisions)
  );

  logic [191:0]        map_word;
  logic [COPIES*192-1:0] maps;

  assign map_word = map_rd_data[191:0];

  // reserved bits of the map word
  logic unused_map_bits;

  assign unused_map_bits = ^map_rd_data[255:203];

  map_bank #(
    .COPIES (COPIES)
  ) u_map_bank (
    .clk_capture (clk_map_stage),
    .clk_spread  (clk_map_copy),
    .map_word    (map_word),
    .maps        (maps)
  );

  // --------------------------------------------------------------------------
  // Layer sequencer
  // --------------------------------------------------------------------------

  logic [2:0] ls_sum_rd_en;
  logic [5:0] ls_sum_rd_addr;
  logic       ls_ch_rd_en;
  logic [7:0] ls_ch_rd_addr;
  logic [2:0] ls_sum_wr_en;
  logic [5:0] ls_sum_wr_addr;
  logic       ls_sum_wr_scatter;
  logic [1:0] es_rd_en;
  logic [7:0] es_rd_addr;
  logic [1:0] es_wr_en;
  logic [7:0] es_wr_addr;
  logic       es_half4;
  logic       ls_snap_take;
  logic       ls_snap_wr_en;
  logic [7:0] ls_snap_wr_addr;
  logic [2:0] forward_lo;
  logic [2:0] forward_hi;
  logic [2:0] backward_lo;
  logic [2:0] backward_hi;
  logic [63:0] slot2;
  logic       bank3;
  logic       bank2;
  logic [4:0] position2;
  logic       visited3;
  logic       update5;
  logic [4:0] position5;
  logic       first6;
  logic [4:0] position6;
  logic       toggle7;
  logic       gather_end;
  logic [2:0] transfer_layer;
  logic       transfer_load;
  logic       scatter_end;
  logic [2:0] scatter_layer;
  logic [2:0] syndrome_lo_a;
  logic [2:0] syndrome_lo_b;
  logic [2:0] syndrome_hi_a;
  logic [2:0] syndrome_hi_b;
  logic       correct_valid;
  logic       correct_half;
  logic [1:0] correct_enable;
  logic [2:0] correct_layer_a;
  logic [2:0] correct_layer_b;
  logic [6:0] correct_shift_a;
  logic [6:0] correct_shift_b;
  logic       iteration_end;

  layer_seq u_layer_seq (
    .clk             (clk_core),
    .clk_pipe        (clk_synd),
    .rst_n           (core_rst_n),
    .start           (layer_start),
    .snap_pending    (snap_pending),
    .iteration_go    (iteration_go),
    .iteration_stop  (iteration_stop),
    .active          (pipe_active),
    .sum_rd_en       (ls_sum_rd_en),
    .sum_rd_addr     (ls_sum_rd_addr),
    .ch_rd_en        (ls_ch_rd_en),
    .ch_rd_addr      (ls_ch_rd_addr),
    .sum_wr_en       (ls_sum_wr_en),
    .sum_wr_addr     (ls_sum_wr_addr),
    .sum_wr_scatter  (ls_sum_wr_scatter),
    .es_rd_en        (es_rd_en),
    .es_rd_addr      (es_rd_addr),
    .es_wr_en        (es_wr_en),
    .es_wr_addr      (es_wr_addr),
    .es_half4        (es_half4),
    .snap_take       (ls_snap_take),
    .snap_wr_en      (ls_snap_wr_en),
    .snap_wr_addr    (ls_snap_wr_addr),
    .forward_lo      (forward_lo),
    .forward_hi      (forward_hi),
    .backward_lo     (backward_lo),
    .backward_hi     (backward_hi),
    .slot2           (slot2),
    .bank3           (bank3),
    .bank2           (bank2),
    .position2       (position2),
    .visited3        (visited3),
    .update5         (update5),
    .position5       (position5),
    .first6          (first6),
    .position6       (position6),
    .toggle7         (toggle7),
    .gather_end      (gather_end),
    .transfer_start  (transfer_start),
    .transfer_layer  (transfer_layer),
    .transfer_load   (transfer_load),
    .scatter_end     (scatter_end),
    .scatter_layer   (scatter_layer),
    .syndrome_lo_a   (syndrome_lo_a),
    .syndrome_lo_b   (syndrome_lo_b),
    .syndrome_hi_a   (syndrome_hi_a),
    .syndrome_hi_b   (syndrome_hi_b),
    .correct_valid   (correct_valid),
    .correct_half    (correct_half),
    .correct_enable  (correct_enable),
    .correct_layer_a (correct_layer_a),
    .correct_layer_b (correct_layer_b),
    .correct_shift_a (correct_shift_a),
    .correct_shift_b (correct_shift_b),
    .iteration_end   (iteration_end)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic [2:0] do_sum_rd_en;
  logic [5:0] do_sum_rd_addr;
  logic       do_ch_rd_en;
  logic [7:0] do_ch_rd_addr;
  logic       do_snap_rd_en;
  logic [7:0] do_snap_rd_addr;
  logic       do_decide_from_snapshot;

  dec_out u_dec_out (
    .clk                  (clk_out),
    .rst_n                (core_rst_n),
    .start                (out_start),
    .from_snapshot        (out_from_snapshot),
    .status               (word_status),
    .done                 (word_done),
    .sum_rd_en            (do_sum_rd_en),
    .sum_rd_addr          (do_sum_rd_addr),
    .ch_rd_en             (do_ch_rd_en),
    .ch_rd_addr           (do_ch_rd_addr),
    .snap_rd_en           (do_snap_rd_en),
    .snap_rd_addr         (do_snap_rd_addr),
    .decide_from_snapshot (do_decide_from_snapshot),
    .decisions_now        (decisions_now),
    .dec_data             (dec_data),
    .dec_last             (dec_last),
    .dec_valid            (dec_valid),
    .dec_ready            (dec_ready)
  );

  // --------------------------------------------------------------------------
  // Channel and sum SRAMs
  // --------------------------------------------------------------------------

  logic         ch_rd_en;
  logic [7:0]   ch_rd_addr;
  logic [127:0] ch_rd_data;
  logic [2:0]   sum_rd_en;
  logic [5:0]   sum_rd_addr;
  logic [255:0] sum_rd_data [0:2];
  logic [2:0]   sum_wr_en;
  logic [5:0]   sum_wr_addr;
  logic [255:0] sum_wr_data;
  logic [255:0] scatter_sums;

  // the sources are never active in one cycle
  always_comb begin
    ch_rd_en    = ls_ch_rd_en | rs_ch_rd_en | do_ch_rd_en;
    ch_rd_addr  = (ls_ch_rd_en ? ls_ch_rd_addr : 8'd0) |
                  (rs_ch_rd_en ? rs_ch_rd_addr : 8'd0) |
                  (do_ch_rd_en ? do_ch_rd_addr : 8'd0);
    sum_rd_en   = ls_sum_rd_en | rs_sum_rd_en | do_sum_rd_en;
    sum_rd_addr = (|ls_sum_rd_en ? ls_sum_rd_addr : 6'd0) |
                  (|rs_sum_rd_en ? rs_sum_rd_addr : 6'd0) |
                  (|do_sum_rd_en ? do_sum_rd_addr : 6'd0);
    sum_wr_en   = in_sum_wr_en | rs_sum_wr_en | ls_sum_wr_en;
    sum_wr_addr = (|in_sum_wr_en ? in_sum_wr_addr : 6'd0) |
                  (|rs_sum_wr_en ? rs_sum_wr_addr : 6'd0) |
                  (|ls_sum_wr_en ? ls_sum_wr_addr : 6'd0);
    sum_wr_data = ls_sum_wr_scatter ? scatter_sums : rs_sum_wr_data;
  end

  ram_256x128 u_ram_ch (
    .clk     (clk_core),
    .rd_en   (ch_rd_en & !in_ch_wr_en),
    .rd_addr (ch_rd_addr),
    .rd_data (ch_rd_data),
    .wr_en   (in_ch_wr_en),
    .wr_addr (in_ch_wr_addr),
    .wr_data (in_ch_wr_data)
  );

  ram_64x256 u_ram_sum0 (
    .clk     (clk_core),
    .rd_en   (sum_rd_en[0] & !sum_wr_en[0]),
    .rd_addr (sum_rd_addr),
    .rd_data (sum_rd_data[0]),
    .wr_en   (sum_wr_en[0]),
    .wr_addr (sum_wr_addr),
    .wr_data (sum_wr_data)
  );

  ram_64x256 u_ram_sum1 (
    .clk     (clk_core),
    .rd_en   (sum_rd_en[1] & !sum_wr_en[1]),
    .rd_addr (sum_rd_addr),
    .rd_data (sum_rd_data[1]),
    .wr_en   (sum_wr_en[1]),
    .wr_addr (sum_wr_addr),
    .wr_data (sum_wr_data)
  );

  ram_64x256 u_ram_sum2 (
    .clk     (clk_core),
    .rd_en   (sum_rd_en[2] & !sum_wr_en[2]),
    .rd_addr (sum_rd_addr),
    .rd_data (sum_rd_data[2]),
    .wr_en   (sum_wr_en[2]),
    .wr_addr (sum_wr_addr),
    .wr_data (sum_wr_data)
  );

  // bank select follows the read by one cycle
  logic [2:0]   sum_select_q;
  logic [255:0] sum_word;

  always_ff @(posedge clk_core) begin
    sum_select_q <= sum_rd_en;
  end

  always_comb begin
    sum_word = ({256{sum_select_q[0]}} & sum_rd_data[0]) |
               ({256{sum_select_q[1]}} & sum_rd_data[1]) |
               ({256{sum_select_q[2]}} & sum_rd_data[2]);
  end

  // --------------------------------------------------------------------------
  // Snapshot and decisions
  // --------------------------------------------------------------------------

  logic        snap_rd_en;
  logic [7:0]  snap_rd_addr;
  logic [63:0] snap_rd_data;
  logic        snap_wr_en;
  logic [7:0]  snap_wr_addr;
  logic        decide_from_snapshot;

  always_comb begin
    snap_rd_en   = rs_snap_rd_en | do_snap_rd_en;
    snap_rd_addr = (rs_snap_rd_en ? rs_snap_rd_addr : 8'd0) |
                   (do_snap_rd_en ? do_snap_rd_addr : 8'd0);
    snap_wr_en   = ls_snap_wr_en | rs_snap_wr_en;
    snap_wr_addr = (ls_snap_wr_en ? ls_snap_wr_addr : 8'd0) |
                   (rs_snap_wr_en ? rs_snap_wr_addr : 8'd0);
    decide_take          = ls_snap_take | rs_decide_take;
    decide_from_snapshot = rs_decide_from_snapshot | do_decide_from_snapshot;
  end

  ram_256x64 u_ram_snp (
    .clk     (clk_core),
    .rd_en   (snap_rd_en & !snap_wr_en),
    .rd_addr (snap_rd_addr),
    .rd_data (snap_rd_data),
    .wr_en   (snap_wr_en),
    .wr_addr (snap_wr_addr),
    .wr_data (decisions)
  );

  dec_word #(
    .LANES (LANES)
  ) u_dec_word (
    .clk           (clk_decide),
    .sums          (sum_word),
    .channel       (ch_rd_data),
    .snapshot      (snap_rd_data),
    .from_snapshot (decide_from_snapshot),
    .decisions_now (decisions_now),
    .decisions     (decisions)
  );

  // --------------------------------------------------------------------------
  // Map SRAM
  // --------------------------------------------------------------------------

  ram_64x256 u_ram_map (
    .clk     (clk_core),
    .rd_en   (map_rd_en & !map_wr_en),
    .rd_addr (map_rd_addr),
    .rd_data (map_rd_data),
    .wr_en   (map_wr_en),
    .wr_addr (map_wr_addr),
    .wr_data (map_wr_data)
  );

  // --------------------------------------------------------------------------
  // Shifters
  // --------------------------------------------------------------------------

  logic [6*LANES-1:0] forward_in;
  logic [6*LANES-1:0] forward_out;
  logic [5*LANES-1:0] backward_in;
  logic [5*LANES-1:0] backward_out;
  logic [LANES-1:0]   flips;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      forward_in[6*lane +: 6] = {ch_rd_data[2*lane +: 2], sum_word[4*lane +: 4]};
    end
  end

  cyc_shift #(
    .LANES (LANES),
    .WIDTH (6),
    .UP    (1'b1)
  ) u_forward (
    .clk       (clk_shift),
    .din       (forward_in),
    .amount_lo (forward_lo),
    .amount_hi (forward_hi),
    .dout      (forward_out)
  );

  cyc_shift #(
    .LANES (LANES),
    .WIDTH (5),
    .UP    (1'b0)
  ) u_backward (
    .clk       (clk_shift),
    .din       (backward_in),
    .amount_lo (backward_lo),
    .amount_hi (backward_hi),
    .dout      (backward_out)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scatter_sums[4*lane +: 4] = backward_out[5*lane +: 4];
      flips[lane]               = backward_out[5*lane + 4];
    end
  end

  // --------------------------------------------------------------------------
  // Edge-sign SRAMs
  // --------------------------------------------------------------------------

  logic [LANES-1:0] es_rd_data [0:1];
  logic [LANES-1:0] es_wr_data;
  logic [LANES-1:0] edge_signs;

  ram_256x64 u_ram_esa (
    .clk     (clk_core),
    .rd_en   (es_rd_en[0] & !es_wr_en[0]),
    .rd_addr (es_rd_addr),
    .rd_data (es_rd_data[0]),
    .wr_en   (es_wr_en[0]),
    .wr_addr (es_wr_addr),
    .wr_data (es_wr_data)
  );

  ram_256x64 u_ram_esb (
    .clk     (clk_core),
    .rd_en   (es_rd_en[1] & !es_wr_en[1]),
    .rd_addr (es_rd_addr),
    .rd_data (es_rd_data[1]),
    .wr_en   (es_wr_en[1]),
    .wr_addr (es_wr_addr),
    .wr_data (es_wr_data)
  );

  assign edge_signs = es_half4 ? es_rd_data[1] : es_rd_data[0];

  // --------------------------------------------------------------------------
  // Lanes and check-node units
  // --------------------------------------------------------------------------

  logic [LANES-1:0]    lane_old_sign;
  logic [2*LANES-1:0]  lane_old_magnitude;
  logic [3*LANES-1:0]  lane_message;
  logic [LANES-1:0]    lane_old_decision;
  logic [LANES-1:0]    lane_new_sign;
  logic [2*LANES-1:0]  lane_new_magnitude;
  logic [LANES-1:0]    lane_flip;
  logic [4*LANES-1:0]  lane_sum;
  logic [2*LANES-1:0]  lane_parity;
  logic [20*LANES-1:0] lane_planes;
  logic                load_shift;
  logic                load_bank;
  logic [LANES-1:0]    load_bits;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vn_lane u_vn (
      .clk           (clk_lanes),
      .sum_in        (forward_out[6*lane +: 4]),
      .channel_in    (forward_out[6*lane + 4 +: 2]),
      .old_sign      (lane_old_sign[lane]),
      .old_magnitude (lane_old_magnitude[2*lane +: 2]),
      .edge_sign     (edge_signs[lane]),
      .map           (maps[192*(lane/16) +: 192]),
      .new_sign      (lane_new_sign[lane]),
      .new_magnitude (lane_new_magnitude[2*lane +: 2]),
      .message       (lane_message[3*lane +: 3]),
      .old_decision  (lane_old_decision[lane]),
      .sum_out       (lane_sum[4*lane +: 4]),
      .flip          (lane_flip[lane])
    );

    cn_unit u_cn (
      .clk           (clk_cnu),
      .gate_force    (core_rst),
      .scan_en       (scan_en),
      .slot2         (slot2[lane]),
      .bank3         (bank3),
      .visited3      (visited3),
      .bank2         (bank2),
      .position2     (position2),
      .old_sign      (lane_old_sign[lane]),
      .old_magnitude (lane_old_magnitude[2*lane +: 2]),
      .position5     (position5),
      .update5       (update5),
      .first6        (first6),
      .position6     (position6),
      .message       (lane_message[3*lane +: 3]),
      .old_decision  (lane_old_decision[lane]),
      .new_sign      (lane_new_sign[lane]),
      .new_magnitude (lane_new_magnitude[2*lane +: 2]),
      .toggle7       (toggle7),
      .flip          (lane_flip[lane]),
      .gather_end    (gather_end),
      .parity        (lane_parity[2*lane +: 2]),
      .planes        (lane_planes[20*lane +: 20]),
      .load_shift    (load_shift),
      .load_bank     (load_bank),
      .load_bit      (load_bits[lane])
    );

    assign backward_in[5*lane +: 5] = {lane_flip[lane], lane_sum[4*lane +: 4]};
    assign es_wr_data[lane]         = lane_message[3*lane + 2];
  end

  // --------------------------------------------------------------------------
  // Check-node state transfer
  // --------------------------------------------------------------------------

  logic        cns_rd_en;
  logic [7:0]  cns_rd_addr;
  logic [63:0] cns_rd_data;
  logic        cns_wr_en;
  logic [7:0]  cns_wr_addr;
  logic [63:0] cns_wr_data;

  cn_store #(
    .LANES (LANES)
  ) u_cn_store (
    .clk         (clk_cns),
    .rst_n       (core_rst_n),
    .start       (transfer_start),
    .layer       (transfer_layer),
    .load        (transfer_load),
    .busy        (transfer_busy),
    .rd_en       (cns_rd_en),
    .rd_addr     (cns_rd_addr),
    .rd_data     (cns_rd_data),
    .wr_en       (cns_wr_en),
    .wr_addr     (cns_wr_addr),
    .wr_data     (cns_wr_data),
    .planes      (lane_planes),
    .load_shift  (load_shift),
    .load_bank   (load_bank),
    .load_bits   (load_bits)
  );

  ram_256x64 u_ram_cns (
    .clk     (clk_core),
    .rd_en   (cns_rd_en & !cns_wr_en),
    .rd_addr (cns_rd_addr),
    .rd_data (cns_rd_data),
    .wr_en   (cns_wr_en),
    .wr_addr (cns_wr_addr),
    .wr_data (cns_wr_data)
  );

  // --------------------------------------------------------------------------
  // Syndrome
  // --------------------------------------------------------------------------

  syndrome #(
    .LANES (LANES)
  ) u_syndrome (
    .clk            (clk_synd),
    .clk_count      (clk_count),
    .rst_n          (core_rst_n),
    .gate_force     (core_rst),
    .scan_en        (scan_en),
    .scatter_end    (scatter_end),
    .scatter_layer  (scatter_layer),
    .parity_in      (lane_parity),
    .flips          (flips),
    .lo_a           (syndrome_lo_a),
    .lo_b           (syndrome_lo_b),
    .hi_a           (syndrome_hi_a),
    .hi_b           (syndrome_hi_b),
    .correct_valid  (correct_valid),
    .correct_half   (correct_half),
    .correct_enable (correct_enable),
    .layer_a        (correct_layer_a),
    .layer_b        (correct_layer_b),
    .shift_a        (correct_shift_a),
    .shift_b        (correct_shift_b),
    .iteration_end  (iteration_end),
    .weight         (weight),
    .weight_valid   (weight_valid),
    .counting       (counting)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A read masked by a write is a design error once the first reset has
  // been seen. The flag starts clear, so a random start trips no check.
  logic       checks_on = 1'b0;
  logic [8:0] read_requests;
  logic [8:0] write_requests;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  assign read_requests  = {ch_rd_en, sum_rd_en, snap_rd_en, map_rd_en, es_rd_en, cns_rd_en};
  assign write_requests = {in_ch_wr_en, sum_wr_en, snap_wr_en, map_wr_en, es_wr_en, cns_wr_en};

  always_ff @(posedge clk_core) begin
    if (checks_on && core_rst_n) begin
      single_access: assert ((read_requests & write_requests) == 9'd0)
        else $error("kakapo: read and write of one SRAM in one cycle: %b", read_requests & write_requests);
    end
  end

endmodule
