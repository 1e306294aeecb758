// ============================================================================
// nfc_scatter.v : scatter list of page entries, four banks
// ============================================================================

module nfc_scatter (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        sl_wr_valid,
    output wire        sl_wr_ready,
    input  wire        sl_wr_pair,
    input  wire [7:0]  sl_wr_row,
    input  wire [1:0]  sl_wr_enable,
    input  wire [63:0] sl_wr_data_lo,
    input  wire [63:0] sl_wr_data_hi,

    input  wire        rd_valid,
    input  wire [3:0]  rd_slot,
    input  wire [5:0]  rd_page,
    output wire        rd_data_valid,
    output wire [63:0] rd_data
);

    // ------------------------------------------------------------------------
    // Bank selection
    // ------------------------------------------------------------------------
    wire [7:0] read_row;
    wire [3:0] bank_read;
    wire [3:0] bank_write;
    wire       write_fire;

    assign read_row    = {rd_slot, rd_page[5:2]};

    // A read blocks writes to both banks of its pair
    assign sl_wr_ready = ~(rd_valid & (rd_page[1] == sl_wr_pair));
    assign write_fire  = sl_wr_valid & sl_wr_ready;

    assign bank_read[0]  = rd_valid & (rd_page[1:0] == 2'd0);
    assign bank_read[1]  = rd_valid & (rd_page[1:0] == 2'd1);
    assign bank_read[2]  = rd_valid & (rd_page[1:0] == 2'd2);
    assign bank_read[3]  = rd_valid & (rd_page[1:0] == 2'd3);

    assign bank_write[0] = write_fire & ~sl_wr_pair & sl_wr_enable[0];
    assign bank_write[1] = write_fire & ~sl_wr_pair & sl_wr_enable[1];
    assign bank_write[2] = write_fire &  sl_wr_pair & sl_wr_enable[0];
    assign bank_write[3] = write_fire &  sl_wr_pair & sl_wr_enable[1];

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    wire [63:0] bank_data0;
    wire [63:0] bank_data1;
    wire [63:0] bank_data2;
    wire [63:0] bank_data3;

    nfc_sram_256x64 u_bank0 (
        .clock        (clk),
        .chip_enable  (bank_read[0] | bank_write[0]),
        .write_enable (bank_write[0]),
        .address      (bank_read[0] ? read_row : sl_wr_row),
        .write_data   (sl_wr_data_lo),
        .read_data    (bank_data0)
    );

    nfc_sram_256x64 u_bank1 (
        .clock        (clk),
        .chip_enable  (bank_read[1] | bank_write[1]),
        .write_enable (bank_write[1]),
        .address      (bank_read[1] ? read_row : sl_wr_row),
        .write_data   (sl_wr_data_hi),
        .read_data    (bank_data1)
    );

    nfc_sram_256x64 u_bank2 (
        .clock        (clk),
        .chip_enable  (bank_read[2] | bank_write[2]),
        .write_enable (bank_write[2]),
        .address      (bank_read[2] ? read_row : sl_wr_row),
        .write_data   (sl_wr_data_lo),
        .read_data    (bank_data2)
    );

    nfc_sram_256x64 u_bank3 (
        .clock        (clk),
        .chip_enable  (bank_read[3] | bank_write[3]),
        .write_enable (bank_write[3]),
        .address      (bank_read[3] ? read_row : sl_wr_row),
        .write_data   (sl_wr_data_hi),
        .read_data    (bank_data3)
    );

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------
    reg        read_valid_1;
    reg        read_valid_2;
    reg  [1:0] read_bank_1;
    reg  [1:0] read_bank_2;
    reg [63:0] read_word;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
        end else begin
            read_valid_1 <= rd_valid;
            read_valid_2 <= read_valid_1;
        end
    end

    always @(posedge clk) begin
        read_bank_1 <= rd_page[1:0];
        read_bank_2 <= read_bank_1;
    end

    always @(*) begin
        case (read_bank_2)
            2'd0:    read_word = bank_data0;
            2'd1:    read_word = bank_data1;
            2'd2:    read_word = bank_data2;
            default: read_word = bank_data3;
        endcase
    end

    assign rd_data_valid = read_valid_2;
    assign rd_data       = read_word;

endmodule
