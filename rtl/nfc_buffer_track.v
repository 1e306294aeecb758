// ============================================================================
// nfc_buffer_track.v : owners of the program and read buffers
// ============================================================================

module nfc_buffer_track #(
    parameter NUM_DIES = 16
) (
    input  wire                    clk,
    input  wire                    reset_n,

    input  wire [NUM_DIES-1:0]     fill_request,
    input  wire [4*NUM_DIES-1:0]   fill_sector,
    input  wire [28*NUM_DIES-1:0]  head_entry,
    input  wire [NUM_DIES-1:0]     buffer_release,
    output wire [NUM_DIES-1:0]     fill_grant,

    output wire                    fill_valid,
    output wire                    fill_buffer,
    output wire [13:0]             fill_tag,
    input  wire                    fill_busy,
    input  wire                    fill_done_valid,
    input  wire                    fill_done_buffer,

    output wire                    drain_valid,
    output wire                    drain_buffer,
    output wire [13:0]             drain_tag,
    output wire [3:0]              drain_die,
    output wire                    drain_crc_err,
    output wire                    drain_first,
    output wire                    drain_last,
    input  wire                    drain_done_valid,
    input  wire                    drain_done_buffer,

    output wire [NUM_DIES-1:0]     data_in_ready,
    output wire [NUM_DIES-1:0]     data_in_buffer,
    output wire                    read_free,
    output wire                    read_next,

    input  wire                    grant_valid,
    input  wire [3:0]              grant_die,
    input  wire [2:0]              grant_kind,
    input  wire [13:0]             grant_tag,
    input  wire                    grant_last,
    input  wire                    grant_buffer,

    input  wire                    result_valid,
    input  wire [3:0]              result_die,
    input  wire [2:0]              result_kind,
    input  wire                    result_crc,
    input  wire                    channel_reset
);

    localparam integer DIE_LAST    = NUM_DIES - 1;
    localparam integer DIE_BITS    = $clog2(NUM_DIES);

    localparam [2:0] KIND_DATA_IN  = 3'd3;
    localparam [2:0] KIND_DATA_OUT = 3'd4;

    localparam [1:0] PROGRAM_FREE    = 2'd0;
    localparam [1:0] PROGRAM_FILLING = 2'd1;
    localparam [1:0] PROGRAM_FULL    = 2'd2;
    localparam [1:0] PROGRAM_CHANNEL = 2'd3;

    localparam [1:0] READ_FREE       = 2'd0;
    localparam [1:0] READ_CHANNEL    = 2'd1;
    localparam [1:0] READ_CORE       = 2'd2;

    // ------------------------------------------------------------------------
    // Program buffers
    // ------------------------------------------------------------------------
    reg  [1:0]          program_state   [0:1];
    reg  [3:0]          program_owner   [0:1];
    reg  [1:0]          program_behind;
    reg  [1:0]          program_discard;

    reg  [3:0]          fill_pointer;
    reg  [NUM_DIES-1:0] fill_select;
    reg                 fill_pulse;
    reg                 fill_target;
    reg  [13:0]         fill_word;

    wire                any_filling;
    wire                any_program_free;
    wire                free_target;
    wire                fill_take;
    wire                take_released;
    wire [1:0]          released;

    assign any_filling      = (program_state[0] == PROGRAM_FILLING) | (program_state[1] == PROGRAM_FILLING);
    assign any_program_free = (program_state[0] == PROGRAM_FREE) | (program_state[1] == PROGRAM_FREE);
    assign free_target      = (program_state[0] != PROGRAM_FREE);

    // One fill at a time, offered to the die under a rotating pointer. The
    // pointer is kept both as an index and as a one-hot select.
    assign fill_take = ~fill_pulse & ~fill_busy & ~any_filling & any_program_free
                     & |(fill_request & fill_select);

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_pointer <= 4'd0;
            fill_select  <= {{(NUM_DIES-1){1'b0}}, 1'b1};
        end else begin
            fill_pointer <= (fill_pointer == DIE_LAST[3:0]) ? 4'd0 : fill_pointer + 4'd1;
            fill_select  <= {fill_select[NUM_DIES-2:0], fill_select[NUM_DIES-1]};
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            fill_pulse <= 1'b0;
        else
            fill_pulse <= fill_take;
    end

    always @(posedge clk) begin
        if (fill_take) begin
            fill_target <= free_target;
            fill_word   <= {head_entry[28*fill_pointer+18 +: 10], fill_sector[4*fill_pointer +: 4]};
        end
    end

    // A program aborted in the cycle its fill is granted still gets the
    // buffer, which is then filled and dropped.
    assign take_released = |(buffer_release & fill_select);
    assign released[0]   = buffer_release[program_owner[0][DIE_BITS-1:0]];
    assign released[1]   = buffer_release[program_owner[1][DIE_BITS-1:0]];

    always @(posedge clk) begin : program_states
        integer b;
        for (b = 0; b < 2; b = b + 1) begin
            if (!reset_n) begin
                program_state[b]   <= PROGRAM_FREE;
                program_discard[b] <= 1'b0;
            end else begin
                case (program_state[b])
                    PROGRAM_FREE: begin
                        if (fill_take & free_target == b[0]) begin
                            program_state[b]   <= PROGRAM_FILLING;
                            program_discard[b] <= take_released;
                        end
                    end
                    PROGRAM_FILLING: begin
                        if (fill_done_valid & fill_done_buffer == b[0])
                            program_state[b] <= (program_discard[b] | released[b]) ? PROGRAM_FREE : PROGRAM_FULL;
                        else if (released[b])
                            program_discard[b] <= 1'b1;
                    end
                    PROGRAM_FULL: begin
                        if (released[b])
                            program_state[b] <= PROGRAM_FREE;
                        else if (grant_valid & grant_kind == KIND_DATA_IN & grant_buffer == b[0])
                            program_state[b] <= PROGRAM_CHANNEL;
                    end
                    default: begin
                        if (channel_reset)
                            program_state[b] <= PROGRAM_FREE;
                        else if (result_valid & result_kind == KIND_DATA_IN & result_die == program_owner[b])
                            program_state[b] <= PROGRAM_FREE;
                    end
                endcase
            end
        end
    end

    // A buffer filled after the other one for the same die waits behind it
    always @(posedge clk) begin : program_order
        integer b;
        for (b = 0; b < 2; b = b + 1) begin
            if (fill_take & free_target == b[0]) begin
                program_owner[b]  <= fill_pointer;
                program_behind[b] <= (program_state[1-b] != PROGRAM_FREE) & (program_owner[1-b] == fill_pointer);
            end else if (program_state[1-b] == PROGRAM_FREE) begin
                program_behind[b] <= 1'b0;
            end
        end
    end

    genvar d;
    generate
        for (d = 0; d < NUM_DIES; d = d + 1) begin : program_ready
            wire ready0 = (program_state[0] == PROGRAM_FULL) & ~program_behind[0] & (program_owner[0] == d);
            wire ready1 = (program_state[1] == PROGRAM_FULL) & ~program_behind[1] & (program_owner[1] == d);

            assign data_in_ready[d]  = ready0 | ready1;
            assign data_in_buffer[d] = ready1;
            assign fill_grant[d]     = fill_take & fill_select[d];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read buffers
    // ------------------------------------------------------------------------
    reg  [1:0]  read_state [0:1];
    reg  [3:0]  read_owner [0:1];
    reg  [13:0] read_tag   [0:1];
    reg  [1:0]  read_first;
    reg  [1:0]  read_last;

    reg         drain_pulse;
    reg         drain_target;
    reg         drain_crc;
    wire [1:0]  read_return;

    assign read_free = (read_state[0] == READ_FREE) | (read_state[1] == READ_FREE);
    assign read_next = (read_state[0] != READ_FREE);

    generate
        for (d = 0; d < 2; d = d + 1) begin : read_match
            assign read_return[d] = result_valid & (result_kind == KIND_DATA_OUT)
                                  & (read_state[d] == READ_CHANNEL) & (read_owner[d] == result_die);
        end
    endgenerate

    always @(posedge clk) begin : read_states
        integer b;
        for (b = 0; b < 2; b = b + 1) begin
            if (!reset_n) begin
                read_state[b] <= READ_FREE;
            end else begin
                case (read_state[b])
                    READ_FREE: begin
                        if (grant_valid & grant_kind == KIND_DATA_OUT & grant_buffer == b[0])
                            read_state[b] <= READ_CHANNEL;
                    end
                    READ_CHANNEL: begin
                        if (channel_reset)
                            read_state[b] <= READ_FREE;
                        else if (read_return[b])
                            read_state[b] <= READ_CORE;
                    end
                    default: begin
                        if (drain_done_valid & drain_done_buffer == b[0])
                            read_state[b] <= READ_FREE;
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin : read_records
        integer b;
        for (b = 0; b < 2; b = b + 1) begin
            if (grant_valid & grant_kind == KIND_DATA_OUT & grant_buffer == b[0]) begin
                read_owner[b] <= grant_die;
                read_tag[b]   <= grant_tag;
                read_first[b] <= (grant_tag[3:0] == 4'd0);
                read_last[b]  <= grant_last;
            end
        end
    end

    // Drain order is result order, one sector per result
    always @(posedge clk) begin
        if (!reset_n)
            drain_pulse <= 1'b0;
        else
            drain_pulse <= |read_return;
    end

    always @(posedge clk) begin
        if (|read_return) begin
            drain_target <= read_return[1];
            drain_crc    <= result_crc;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign fill_valid    = fill_pulse & reset_n;
    assign fill_buffer   = fill_target;
    assign fill_tag      = fill_word;

    assign drain_valid   = drain_pulse & reset_n;
    assign drain_buffer  = drain_target;
    assign drain_tag     = read_tag[drain_target];
    assign drain_die     = read_owner[drain_target];
    assign drain_crc_err = drain_crc;
    assign drain_first   = read_first[drain_target];
    assign drain_last    = read_last[drain_target];

endmodule
