// ============================================================================
// nfc_cdc_fifo.v : two-clock Gray-pointer FIFO with unit reset
// ============================================================================

module nfc_cdc_fifo #(
    parameter WIDTH = 64,
    parameter DEPTH = 4
) (
    input  wire             write_clock,
    input  wire             write_reset_n,
    input  wire             write_push,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,
    output wire             write_unit_reset_busy,
    output wire             write_unit_reset_done,

    input  wire             read_clock,
    input  wire             read_reset_n,
    input  wire             read_pop,
    output wire [WIDTH-1:0] read_data,
    output wire             read_empty,
    output wire             read_unit_reset_busy,
    output wire             read_unit_reset_done
);

    localparam ADDRESS_BITS = $clog2(DEPTH);
    localparam POINTER_BITS = ADDRESS_BITS + 1;

    // Gray pattern of a pointer one lap ahead
    localparam [POINTER_BITS-1:0] LAP_FLIP = 3 << (POINTER_BITS - 2);

    // Unit reset states
    localparam [2:0] UNIT_IDLE    = 3'd0;
    localparam [2:0] UNIT_ARM     = 3'd1;
    localparam [2:0] UNIT_REQUEST = 3'd2;
    localparam [2:0] UNIT_RELEASE = 3'd3;
    localparam [2:0] UNIT_HOLD    = 3'd4;

    // A reset of either side runs a four-phase request and acknowledge with
    // the other side, starting in the first cycle of the reset and running
    // on while it is held. The acknowledging side clears its pointer when the
    // request arrives and stays closed while it sees the request, and one
    // edge longer through its acknowledge register. The requesting side
    // clears its own pointer when the acknowledge arrives and stays closed
    // until the handshake is over. A pointer therefore jumps only while the
    // side that synchronizes it is closed, and has settled before that side
    // opens again.
    //
    // A held reset waits in UNIT_HOLD after its handshake, so it runs exactly
    // one. The pointer there is zero unless the state came up at random at
    // power-on, and then the handshake is run again.

    reg  [2:0]              write_state_q;
    reg                     write_request_q;
    reg                     write_acknowledge_q;
    reg                     write_busy_q;
    reg  [POINTER_BITS-1:0] write_binary_q;
    reg  [POINTER_BITS-1:0] write_gray_q;
    reg  [WIDTH-1:0]        storage_q [0:DEPTH-1];

    reg  [2:0]              read_state_q;
    reg                     read_request_q;
    reg                     read_acknowledge_q;
    reg                     read_busy_q;
    reg  [POINTER_BITS-1:0] read_binary_q;
    reg  [POINTER_BITS-1:0] read_gray_q;

    wire                    read_request_synced;
    wire                    read_acknowledge_synced;
    wire [POINTER_BITS-1:0] read_gray_synced;

    wire                    write_request_synced;
    wire                    write_acknowledge_synced;
    wire [POINTER_BITS-1:0] write_gray_synced;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    // Into the write side
    nfc_sync u_read_request_sync (
        .clock    (write_clock),
        .data_in  (read_request_q),
        .data_out (read_request_synced)
    );

    nfc_sync u_read_acknowledge_sync (
        .clock    (write_clock),
        .data_in  (read_acknowledge_q),
        .data_out (read_acknowledge_synced)
    );

    // Into the read side
    nfc_sync u_write_request_sync (
        .clock    (read_clock),
        .data_in  (write_request_q),
        .data_out (write_request_synced)
    );

    nfc_sync u_write_acknowledge_sync (
        .clock    (read_clock),
        .data_in  (write_acknowledge_q),
        .data_out (write_acknowledge_synced)
    );

    // Gray pointers
    genvar i;
    generate
        for (i = 0; i < POINTER_BITS; i = i + 1) begin : pointer_sync
            nfc_sync u_read_pointer (
                .clock    (write_clock),
                .data_in  (read_gray_q[i]),
                .data_out (read_gray_synced[i])
            );

            nfc_sync u_write_pointer (
                .clock    (read_clock),
                .data_in  (write_gray_q[i]),
                .data_out (write_gray_synced[i])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [2:0]              write_state_next;
    wire                    write_pointer_zero;
    wire                    write_clear;
    wire                    write_accept;
    wire [POINTER_BITS-1:0] write_binary_next;

    assign write_unit_reset_busy = !write_reset_n
                                || write_state_q != UNIT_IDLE
                                || write_acknowledge_q
                                || read_request_synced;

    // Once per request and per acknowledge
    assign write_clear = (read_request_synced && !write_acknowledge_q)
                      || (write_state_q == UNIT_REQUEST && read_acknowledge_synced);

    assign write_pointer_zero = write_binary_q == {POINTER_BITS{1'b0}}
                            && write_gray_q == {POINTER_BITS{1'b0}};

    assign write_full   = write_unit_reset_busy || write_gray_q == (read_gray_synced ^ LAP_FLIP);
    assign write_accept = write_push && !write_full;

    assign write_binary_next = write_binary_q + 1'b1;

    // Unit reset sequence
    always @(*) begin
        write_state_next = write_state_q;

        case (write_state_q)
            UNIT_IDLE: begin
                if (!write_reset_n)
                    write_state_next = read_acknowledge_synced ? UNIT_ARM : UNIT_REQUEST;
            end
            UNIT_ARM: begin
                if (!read_acknowledge_synced)
                    write_state_next = UNIT_REQUEST;
            end
            UNIT_REQUEST: begin
                if (read_acknowledge_synced)
                    write_state_next = UNIT_RELEASE;
            end
            UNIT_RELEASE: begin
                if (!read_acknowledge_synced)
                    write_state_next = write_reset_n ? UNIT_IDLE : UNIT_HOLD;
            end
            UNIT_HOLD: begin
                if (write_reset_n)
                    write_state_next = UNIT_IDLE;
                else if (!write_pointer_zero)
                    write_state_next = UNIT_ARM;
            end
            default: begin
                write_state_next = UNIT_ARM;
            end
        endcase
    end

    always @(posedge write_clock) begin
        write_state_q   <= write_state_next;
        write_request_q <= write_state_next == UNIT_REQUEST;
    end

    // Acknowledge to the read side
    always @(posedge write_clock) begin
        write_acknowledge_q <= read_request_synced;
    end

    // Done pulse
    always @(posedge write_clock) begin
        write_busy_q <= write_unit_reset_busy;
    end

    assign write_unit_reset_done = write_busy_q && !write_unit_reset_busy;

    // Write pointer
    always @(posedge write_clock) begin
        if (write_clear) begin
            write_binary_q <= {POINTER_BITS{1'b0}};
            write_gray_q   <= {POINTER_BITS{1'b0}};
        end else if (write_accept) begin
            write_binary_q <= write_binary_next;
            write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Storage
    always @(posedge write_clock) begin
        if (write_accept) begin
            storage_q[write_binary_q[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg  [2:0]              read_state_next;
    wire                    read_pointer_zero;
    wire                    read_clear;
    wire                    read_accept;
    wire [POINTER_BITS-1:0] read_binary_next;

    assign read_unit_reset_busy = !read_reset_n
                               || read_state_q != UNIT_IDLE
                               || read_acknowledge_q
                               || write_request_synced;

    // Once per request and per acknowledge
    assign read_clear = (write_request_synced && !read_acknowledge_q)
                     || (read_state_q == UNIT_REQUEST && write_acknowledge_synced);

    assign read_pointer_zero = read_binary_q == {POINTER_BITS{1'b0}}
                           && read_gray_q == {POINTER_BITS{1'b0}};

    assign read_empty  = read_unit_reset_busy || read_gray_q == write_gray_synced;
    assign read_accept = read_pop && !read_empty;

    assign read_binary_next = read_binary_q + 1'b1;

    // Unit reset sequence
    always @(*) begin
        read_state_next = read_state_q;

        case (read_state_q)
            UNIT_IDLE: begin
                if (!read_reset_n)
                    read_state_next = write_acknowledge_synced ? UNIT_ARM : UNIT_REQUEST;
            end
            UNIT_ARM: begin
                if (!write_acknowledge_synced)
                    read_state_next = UNIT_REQUEST;
            end
            UNIT_REQUEST: begin
                if (write_acknowledge_synced)
                    read_state_next = UNIT_RELEASE;
            end
            UNIT_RELEASE: begin
                if (!write_acknowledge_synced)
                    read_state_next = read_reset_n ? UNIT_IDLE : UNIT_HOLD;
            end
            UNIT_HOLD: begin
                if (read_reset_n)
                    read_state_next = UNIT_IDLE;
                else if (!read_pointer_zero)
                    read_state_next = UNIT_ARM;
            end
            default: begin
                read_state_next = UNIT_ARM;
            end
        endcase
    end

    always @(posedge read_clock) begin
        read_state_q   <= read_state_next;
        read_request_q <= read_state_next == UNIT_REQUEST;
    end

    // Acknowledge to the write side
    always @(posedge read_clock) begin
        read_acknowledge_q <= write_request_synced;
    end

    // Done pulse
    always @(posedge read_clock) begin
        read_busy_q <= read_unit_reset_busy;
    end

    assign read_unit_reset_done = read_busy_q && !read_unit_reset_busy;

    // Read pointer
    always @(posedge read_clock) begin
        if (read_clear) begin
            read_binary_q <= {POINTER_BITS{1'b0}};
            read_gray_q   <= {POINTER_BITS{1'b0}};
        end else if (read_accept) begin
            read_binary_q <= read_binary_next;
            read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Storage is read through a mux with no register. A word is stable for
    // two read edges before the synchronized write pointer shows it.
    assign read_data = storage_q[read_binary_q[ADDRESS_BITS-1:0]];

endmodule
