// ============================================================================
// fakeram_256x64.sv   Simulation model of the 256 x 64 SRAM macro
// ============================================================================

module fakeram_256x64 (
    output logic [63:0]    rd_out,
    input  logic [7:0]     addr_in,
    input  logic           we_in,
    input  logic [63:0]    wd_in,
    input  logic           clk,
    input  logic           ce_in
);

    logic [63:0] memory [256];

    // Read and write
    // A write cycle reads the old word at its address, as the macro does. An
    // unknown write enable or address spoils the whole array.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (^{we_in, addr_in} === 1'bx) begin
                for (int word = 0; word < 256; word++) begin
                    memory[word] <= 'x;
                end
            end
            else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
        else begin
            rd_out <= 'x;
        end
    end

endmodule
