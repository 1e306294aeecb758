// ============================================================================
// nfc_data_fifo.v : one-sector buffer between two clocks
// ============================================================================

module nfc_data_fifo (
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

    // Ownership of the sector passes through the descriptor and result
    // crossings, so the buffer itself carries no pointers between clocks.
    nfc_regfile_128x64 u_buffer (
        .write_clock   (write_clock),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_clock    (read_clock),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

endmodule
