// ============================================================================
// kakapo_stack.sv   Eight decoder copies in one column
// ============================================================================

module kakapo_stack (
    input  logic         clk_core,
    input  logic         clk_ring,
    input  logic         rst_core_n,
    input  logic         rst_ring_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,

    input  logic [127:0] ch0_data,
    input  logic         ch0_valid,
    output logic         ch0_ready,
    output logic [63:0]  dec0_data,
    output logic         dec0_last,
    output logic         dec0_valid,
    input  logic         dec0_ready,

    input  logic [127:0] ch1_data,
    input  logic         ch1_valid,
    output logic         ch1_ready,
    output logic [63:0]  dec1_data,
    output logic         dec1_last,
    output logic         dec1_valid,
    input  logic         dec1_ready,

    input  logic [127:0] ch2_data,
    input  logic         ch2_valid,
    output logic         ch2_ready,
    output logic [63:0]  dec2_data,
    output logic         dec2_last,
    output logic         dec2_valid,
    input  logic         dec2_ready,

    input  logic [127:0] ch3_data,
    input  logic         ch3_valid,
    output logic         ch3_ready,
    output logic [63:0]  dec3_data,
    output logic         dec3_last,
    output logic         dec3_valid,
    input  logic         dec3_ready,

    input  logic [127:0] ch4_data,
    input  logic         ch4_valid,
    output logic         ch4_ready,
    output logic [63:0]  dec4_data,
    output logic         dec4_last,
    output logic         dec4_valid,
    input  logic         dec4_ready,

    input  logic [127:0] ch5_data,
    input  logic         ch5_valid,
    output logic         ch5_ready,
    output logic [63:0]  dec5_data,
    output logic         dec5_last,
    output logic         dec5_valid,
    input  logic         dec5_ready,

    input  logic [127:0] ch6_data,
    input  logic         ch6_valid,
    output logic         ch6_ready,
    output logic [63:0]  dec6_data,
    output logic         dec6_last,
    output logic         dec6_valid,
    input  logic         dec6_ready,

    input  logic [127:0] ch7_data,
    input  logic         ch7_valid,
    output logic         ch7_ready,
    output logic [63:0]  dec7_data,
    output logic         dec7_last,
    output logic         dec7_valid,
    input  logic         dec7_ready
);

    // Links from copy K - 1 into copy K
    logic [7:1][7:0]  ring_data;
    logic [7:1]       ring_valid;
    logic [7:1][15:0] scan_chain;

    kakapo u_dec0 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_chain[1]),
        .ch_data        (ch0_data),
        .ch_valid       (ch0_valid),
        .ch_ready       (ch0_ready),
        .dec_data       (dec0_data),
        .dec_last       (dec0_last),
        .dec_valid      (dec0_valid),
        .dec_ready      (dec0_ready),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_data[1]),
        .ring_out_valid (ring_valid[1])
    );

    kakapo u_dec1 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[1]),
        .scan_out       (scan_chain[2]),
        .ch_data        (ch1_data),
        .ch_valid       (ch1_valid),
        .ch_ready       (ch1_ready),
        .dec_data       (dec1_data),
        .dec_last       (dec1_last),
        .dec_valid      (dec1_valid),
        .dec_ready      (dec1_ready),
        .ring_in_data   (ring_data[1]),
        .ring_in_valid  (ring_valid[1]),
        .ring_out_data  (ring_data[2]),
        .ring_out_valid (ring_valid[2])
    );

    kakapo u_dec2 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[2]),
        .scan_out       (scan_chain[3]),
        .ch_data        (ch2_data),
        .ch_valid       (ch2_valid),
        .ch_ready       (ch2_ready),
        .dec_data       (dec2_data),
        .dec_last       (dec2_last),
        .dec_valid      (dec2_valid),
        .dec_ready      (dec2_ready),
        .ring_in_data   (ring_data[2]),
        .ring_in_valid  (ring_valid[2]),
        .ring_out_data  (ring_data[3]),
        .ring_out_valid (ring_valid[3])
    );

    kakapo u_dec3 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[3]),
        .scan_out       (scan_chain[4]),
        .ch_data        (ch3_data),
        .ch_valid       (ch3_valid),
        .ch_ready       (ch3_ready),
        .dec_data       (dec3_data),
        .dec_last       (dec3_last),
        .dec_valid      (dec3_valid),
        .dec_ready      (dec3_ready),
        .ring_in_data   (ring_data[3]),
        .ring_in_valid  (ring_valid[3]),
        .ring_out_data  (ring_data[4]),
        .ring_out_valid (ring_valid[4])
    );

    kakapo u_dec4 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[4]),
        .scan_out       (scan_chain[5]),
        .ch_data        (ch4_data),
        .ch_valid       (ch4_valid),
        .ch_ready       (ch4_ready),
        .dec_data       (dec4_data),
        .dec_last       (dec4_last),
        .dec_valid      (dec4_valid),
        .dec_ready      (dec4_ready),
        .ring_in_data   (ring_data[4]),
        .ring_in_valid  (ring_valid[4]),
        .ring_out_data  (ring_data[5]),
        .ring_out_valid (ring_valid[5])
    );

    kakapo u_dec5 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[5]),
        .scan_out       (scan_chain[6]),
        .ch_data        (ch5_data),
        .ch_valid       (ch5_valid),
        .ch_ready       (ch5_ready),
        .dec_data       (dec5_data),
        .dec_last       (dec5_last),
        .dec_valid      (dec5_valid),
        .dec_ready      (dec5_ready),
        .ring_in_data   (ring_data[5]),
        .ring_in_valid  (ring_valid[5]),
        .ring_out_data  (ring_data[6]),
        .ring_out_valid (ring_valid[6])
    );

    kakapo u_dec6 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[6]),
        .scan_out       (scan_chain[7]),
        .ch_data        (ch6_data),
        .ch_valid       (ch6_valid),
        .ch_ready       (ch6_ready),
        .dec_data       (dec6_data),
        .dec_last       (dec6_last),
        .dec_valid      (dec6_valid),
        .dec_ready      (dec6_ready),
        .ring_in_data   (ring_data[6]),
        .ring_in_valid  (ring_valid[6]),
        .ring_out_data  (ring_data[7]),
        .ring_out_valid (ring_valid[7])
    );

    kakapo u_dec7 (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[7]),
        .scan_out       (scan_out),
        .ch_data        (ch7_data),
        .ch_valid       (ch7_valid),
        .ch_ready       (ch7_ready),
        .dec_data       (dec7_data),
        .dec_last       (dec7_last),
        .dec_valid      (dec7_valid),
        .dec_ready      (dec7_ready),
        .ring_in_data   (ring_data[7]),
        .ring_in_valid  (ring_valid[7]),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid)
    );

endmodule
