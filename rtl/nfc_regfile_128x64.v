// ============================================================================
// nfc_regfile_128x64.v : 128x64 two-port register file, masked write
// ============================================================================

module nfc_regfile_128x64 (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data
);

    wire [63:0] macro_data;
    reg  [63:0] read_data_q;

    fakeregfile_128x64 u_macro (
        .wclk      (write_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rclk      (read_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (macro_data)
    );

    // Output register
    always @(posedge read_clock) begin
        read_data_q <= macro_data;
    end

    assign read_data = read_data_q;

endmodule
