// ============================================================================
// fakeram_256x64.v : simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [63:0] wd_in,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire        ce_in,
    input  wire        clk
);

    reg [63:0] memory [0:255];

    // Read-old-data: a write cycle returns the word stored before the write
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
