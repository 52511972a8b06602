// ============================================================================
// ram_256x128.sv   Wrapper of the 256 x 128 SRAM
// ============================================================================

module ram_256x128 (
    input  logic           clk,
    input  logic           rd_en,
    input  logic [7:0]     rd_addr,
    output logic [127:0]   rd_data,
    input  logic           wr_en,
    input  logic [7:0]     wr_addr,
    input  logic [127:0]   wr_data
);

    logic [7:0] address;

    assign address = wr_en ? wr_addr : rd_addr;

    fakeram_256x128 u_macro (
        .rd_out  (rd_data),
        .addr_in (address),
        .we_in   (wr_en),
        .wd_in   (wr_data),
        .clk     (clk),
        .ce_in   (rd_en | wr_en)
    );

    // Single access per cycle
    // Enables that are still unknown before reset are not flagged.
    always_ff @(posedge clk) begin
        single_access: assert (!(rd_en === 1'b1 && wr_en === 1'b1))
            else $error("ram_256x128: read and write in one cycle");
    end

endmodule
