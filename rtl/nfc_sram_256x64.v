// ============================================================================
// nfc_sram_256x64.v : 256x64 single-port SRAM with output register
// ============================================================================

module nfc_sram_256x64 (
    input  wire        clock,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire [63:0] macro_data;
    reg  [63:0] read_data_q;

    fakeram_256x64 u_macro (
        .clk     (clock),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // Output register
    always @(posedge clock) begin
        read_data_q <= macro_data;
    end

    assign read_data = read_data_q;

endmodule
