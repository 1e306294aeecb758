// ============================================================================
// nfc_intake.v : vector command intake into the scatter list
// ============================================================================

module nfc_intake (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         open,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,

    input  wire         slot_release_valid,
    input  wire [3:0]   slot_release_slot,

    output wire         sl_wr_valid,
    input  wire         sl_wr_ready,
    output wire         sl_wr_pair,
    output wire [7:0]   sl_wr_row,
    output wire [1:0]   sl_wr_enable,
    output wire [63:0]  sl_wr_data_lo,
    output wire [63:0]  sl_wr_data_hi,

    output wire         vec_valid,
    output wire [3:0]   vec_slot,
    output wire [1:0]   vec_opcode,
    output wire [6:0]   vec_pages,
    output wire [15:0]  vec_tag
);

    // Only the row address and die of a page entry are kept
    localparam ENTRY_BITS = 22;

    // ------------------------------------------------------------------------
    // Slot allocation
    // ------------------------------------------------------------------------
    reg  [15:0] slot_busy;
    reg  [3:0]  free_slot;
    wire        any_free;
    integer     index;

    always @(*) begin
        free_slot = 4'd0;
        for (index = 15; index >= 0; index = index - 1)
            if (!slot_busy[index])
                free_slot = index[3:0];
    end

    assign any_free = ~&slot_busy;

    // ------------------------------------------------------------------------
    // Command acceptance
    // ------------------------------------------------------------------------
    reg                   vector_open;
    reg  [3:0]            current_slot;
    reg  [1:0]            current_opcode;
    reg  [5:0]            current_count;
    reg  [15:0]           current_tag;
    reg  [4:0]            beat;

    reg                   write_full;
    reg                   write_pair;
    reg  [7:0]            write_row;
    reg  [1:0]            write_enable;
    reg  [ENTRY_BITS-1:0] write_lo;
    reg  [ENTRY_BITS-1:0] write_hi;
    reg                   write_last;

    wire                  write_fire;
    wire                  register_free;
    wire                  accept;
    wire                  take_header;
    wire                  take_beat;
    wire                  last_beat;
    wire                  high_present;

    assign write_fire    = write_full & sl_wr_ready;
    assign register_free = ~write_full | sl_wr_ready;

    // A header also waits for a free write register. The announce copies the
    // current fields when the last entry is written, and a new header must
    // not replace them before that.
    assign cmd_ready     = open & reset_n & register_free & (vector_open | any_free);

    assign accept        = cmd_valid & cmd_ready;
    assign take_header   = accept & ~vector_open;
    assign take_beat     = accept & vector_open;

    assign last_beat     = (beat == current_count[5:1]);
    assign high_present  = ~last_beat | current_count[0];

    // Header
    always @(posedge clk) begin
        if (!reset_n) begin
            vector_open <= 1'b0;
        end else if (take_header) begin
            vector_open <= 1'b1;
        end else if (take_beat && last_beat) begin
            vector_open <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take_header) begin
            current_slot   <= free_slot;
            current_opcode <= cmd_data[1:0];
            current_count  <= cmd_data[7:2];
            current_tag    <= cmd_data[31:16];
        end
    end

    always @(posedge clk) begin
        if (take_header)
            beat <= 5'd0;
        else if (take_beat)
            beat <= beat + 5'd1;
    end

    // Slot busy flags
    always @(posedge clk) begin
        if (!reset_n) begin
            slot_busy <= 16'd0;
        end else begin
            if (take_header)
                slot_busy[free_slot] <= 1'b1;
            if (slot_release_valid)
                slot_busy[slot_release_slot] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Write register to the scatter list
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!reset_n)
            write_full <= 1'b0;
        else if (take_beat)
            write_full <= 1'b1;
        else if (write_fire)
            write_full <= 1'b0;
    end

    // Beat k carries pages 2k and 2k+1, so bit 0 of k picks the bank pair
    always @(posedge clk) begin
        if (take_beat) begin
            write_pair   <= beat[0];
            write_row    <= {current_slot, beat[4:1]};
            write_enable <= {high_present, 1'b1};
            write_lo     <= cmd_data[ENTRY_BITS-1:0];
            write_hi     <= cmd_data[64+ENTRY_BITS-1:64];
            write_last   <= last_beat;
        end
    end

    assign sl_wr_valid   = write_full;
    assign sl_wr_pair    = write_pair;
    assign sl_wr_row     = write_row;
    assign sl_wr_enable  = write_enable;
    assign sl_wr_data_lo = {{(64-ENTRY_BITS){1'b0}}, write_lo};
    assign sl_wr_data_hi = {{(64-ENTRY_BITS){1'b0}}, write_hi};

    // ------------------------------------------------------------------------
    // Vector announce
    // ------------------------------------------------------------------------
    reg         announce_valid;
    reg  [3:0]  announce_slot;
    reg  [1:0]  announce_opcode;
    reg  [6:0]  announce_pages;
    reg  [15:0] announce_tag;

    always @(posedge clk) begin
        if (!reset_n)
            announce_valid <= 1'b0;
        else
            announce_valid <= write_fire & write_last;
    end

    always @(posedge clk) begin
        if (write_fire && write_last) begin
            announce_slot   <= current_slot;
            announce_opcode <= current_opcode;
            announce_pages  <= {1'b0, current_count} + 7'd1;
            announce_tag    <= current_tag;
        end
    end

    assign vec_valid  = announce_valid;
    assign vec_slot   = announce_slot;
    assign vec_opcode = announce_opcode;
    assign vec_pages  = announce_pages;
    assign vec_tag    = announce_tag;

endmodule
