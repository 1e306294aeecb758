// ============================================================================
// nfc_sram_64x28.v : 64x28 single-port SRAM with output register
// ============================================================================

module nfc_sram_64x28 (
    input  wire        clock,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [5:0]  address,
    input  wire [27:0] write_data,
    output wire [27:0] read_data
);

    wire [27:0] macro_data;
    reg  [27:0] read_data_q;

    fakeram7_64x28 u_macro (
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
