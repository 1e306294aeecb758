// ============================================================================
// nfc_die_engine.v : operation state machine of one die
// ============================================================================

module nfc_die_engine (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       open,

    input  wire [3:0] sectors_minus_one,
    input  wire       guard_tick,
    input  wire       timeout_tick,
    input  wire       die_ready,

    input  wire       head_valid,
    input  wire [1:0] head_opcode,
    output wire       head_pop,

    output wire       phase_request,
    output wire [2:0] phase_kind,
    output wire [3:0] phase_sector,
    output wire       phase_last,
    input  wire       phase_grant,
    input  wire       data_in_ready,

    input  wire       result_valid,
    input  wire       result_fail,
    input  wire       channel_reset,

    output wire       fill_request,
    output wire [3:0] fill_sector,
    input  wire       fill_grant,
    output wire       buffer_release,

    output wire       status_request,
    output wire [7:0] status_byte,
    input  wire       status_grant
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------
    localparam [1:0] OP_READ       = 2'd0;
    localparam [1:0] OP_PROGRAM    = 2'd1;

    localparam [2:0] KIND_CMD_ADDR = 3'd1;
    localparam [2:0] KIND_CMD      = 3'd2;
    localparam [2:0] KIND_DATA_IN  = 3'd3;
    localparam [2:0] KIND_DATA_OUT = 3'd4;
    localparam [2:0] KIND_STATUS   = 3'd5;

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_GUARD   = 3'd1;
    localparam [2:0] STATE_WAIT    = 3'd2;
    localparam [2:0] STATE_ISSUE   = 3'd3;
    localparam [2:0] STATE_FLIGHT  = 3'd4;
    localparam [2:0] STATE_REPORT  = 3'd5;

    // The guard ends on the fifth guard tick and the timeout on the
    // seventeenth timeout tick. The tick periods are a quarter and a
    // sixteenth of the programmed values plus one cycle, so neither ends
    // before the programmed number of core cycles.
    localparam [2:0] GUARD_TICKS   = 3'd5;
    localparam [4:0] TIMEOUT_TICKS = 5'd17;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg  [2:0] state;
    reg  [2:0] kind;
    reg  [3:0] sector;
    reg  [3:0] last_sector;
    reg  [3:0] fill_next;
    reg        fill_open;
    reg        seen_low;
    reg        confirm_pending;
    reg        guard_next;
    reg  [2:0] guard_count;
    reg  [4:0] timeout_count;
    reg        outcome_fail;
    reg        outcome_timeout;
    reg        outcome_abort;

    wire       is_read;
    wire       is_program;
    wire       busy_phase;
    wire       sector_last;
    wire       low_now;
    wire       guard_done;
    wire       timeout_done;
    wire       start;
    wire       result;
    wire       reset_seen;
    wire       read_done;
    wire       abort_now;
    wire       confirm_lost;
    wire       enter_timed;

    assign is_read      = (head_opcode == OP_READ);
    assign is_program   = (head_opcode == OP_PROGRAM);
    assign busy_phase   = (kind == KIND_CMD) | (kind == KIND_CMD_ADDR & ~is_program);
    assign sector_last  = (sector == last_sector);
    assign low_now      = seen_low | ~die_ready;
    assign guard_done   = (guard_count == GUARD_TICKS);
    assign timeout_done = (timeout_count == TIMEOUT_TICKS);

    assign start        = (state == STATE_IDLE) & open & head_valid;
    assign result       = (state == STATE_FLIGHT) & result_valid;
    assign reset_seen   = (state == STATE_FLIGHT) & channel_reset;
    assign read_done    = result & (kind == KIND_DATA_OUT) & sector_last;

    // A read is aborted only while its command phase is out, before any
    // sector has gone to the codec. A lost data-out phase is issued again,
    // because the die still holds the page and a page already partly sent
    // must not be reported ahead of its own decode results.
    assign abort_now    = reset_seen & ((kind == KIND_CMD_ADDR & (is_read | is_program))
                                       | kind == KIND_DATA_IN);

    assign confirm_lost = reset_seen & busy_phase & ~is_read;

    assign enter_timed  = start
                        | (result & busy_phase)
                        | confirm_lost
                        | (reset_seen & kind == KIND_STATUS);

    // ------------------------------------------------------------------------
    // Operation sequence
    // ------------------------------------------------------------------------
    // After a core reset or an abort the die may still be inside tWB of a
    // confirm it took, so its next operation starts behind the guard.
    always @(posedge clk) begin
        if (!reset_n) begin
            state      <= STATE_IDLE;
            guard_next <= 1'b1;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state      <= guard_next ? STATE_GUARD : STATE_WAIT;
                        guard_next <= 1'b0;
                    end
                end

                STATE_GUARD: begin
                    if (timeout_done)
                        state <= STATE_REPORT;
                    else if (low_now)
                        state <= STATE_WAIT;
                    else if (guard_done)
                        state <= confirm_pending ? STATE_REPORT : STATE_WAIT;
                end

                STATE_WAIT: begin
                    if (timeout_done)
                        state <= STATE_REPORT;
                    else if (die_ready)
                        state <= STATE_ISSUE;
                end

                STATE_ISSUE: begin
                    if (phase_grant)
                        state <= STATE_FLIGHT;
                end

                STATE_FLIGHT: begin
                    if (result) begin
                        case (kind)
                            KIND_CMD_ADDR: state <= is_program ? STATE_ISSUE : (seen_low ? STATE_WAIT : STATE_GUARD);
                            KIND_CMD:      state <= seen_low ? STATE_WAIT : STATE_GUARD;
                            KIND_DATA_OUT: state <= sector_last ? STATE_IDLE : STATE_ISSUE;
                            KIND_STATUS:   state <= STATE_REPORT;
                            default:       state <= STATE_ISSUE;
                        endcase
                    end else if (reset_seen) begin
                        if (abort_now)
                            state <= STATE_REPORT;
                        else if (kind == KIND_DATA_OUT)
                            state <= STATE_ISSUE;
                        else if (kind == KIND_STATUS)
                            state <= STATE_WAIT;
                        else
                            state <= seen_low ? STATE_WAIT : STATE_GUARD;
                    end
                end

                STATE_REPORT: begin
                    if (status_grant) begin
                        state      <= STATE_IDLE;
                        guard_next <= outcome_abort;
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

    // Next phase and sector
    always @(posedge clk) begin
        if (start) begin
            kind        <= KIND_CMD_ADDR;
            sector      <= 4'd0;
            last_sector <= sectors_minus_one;
        end else if (result) begin
            case (kind)
                KIND_CMD_ADDR: begin
                    kind <= is_program ? KIND_DATA_IN : (is_read ? KIND_DATA_OUT : KIND_STATUS);
                end
                KIND_DATA_IN: begin
                    if (sector_last)
                        kind <= KIND_CMD;
                    else
                        sector <= sector + 4'd1;
                end
                KIND_DATA_OUT: begin
                    sector <= sector + 4'd1;
                end
                KIND_CMD: begin
                    kind <= KIND_STATUS;
                end
                default: ;
            endcase
        end else if (confirm_lost) begin
            kind <= KIND_STATUS;
        end
    end

    // Confirm lost in a channel reset
    always @(posedge clk) begin
        if (start)
            confirm_pending <= 1'b0;
        else if (confirm_lost)
            confirm_pending <= 1'b1;
    end

    // Ready/busy low seen since the last busy phase went out
    always @(posedge clk) begin
        if (start)
            seen_low <= 1'b0;
        else if (state == STATE_ISSUE & phase_grant & busy_phase)
            seen_low <= 1'b0;
        else if ((state == STATE_FLIGHT | state == STATE_GUARD) & ~die_ready)
            seen_low <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Guard and timeout counts
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (enter_timed)
            guard_count <= 3'd0;
        else if (state == STATE_GUARD & guard_tick & ~guard_done)
            guard_count <= guard_count + 3'd1;
    end

    always @(posedge clk) begin
        if (enter_timed)
            timeout_count <= 5'd0;
        else if ((state == STATE_GUARD | state == STATE_WAIT) & timeout_tick & ~timeout_done)
            timeout_count <= timeout_count + 5'd1;
    end

    // ------------------------------------------------------------------------
    // Program data requests
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!reset_n)
            fill_open <= 1'b0;
        else if (result & kind == KIND_CMD_ADDR & is_program)
            fill_open <= 1'b1;
        else if (abort_now)
            fill_open <= 1'b0;
        else if (fill_grant & fill_next == last_sector)
            fill_open <= 1'b0;
    end

    always @(posedge clk) begin
        if (start)
            fill_next <= 4'd0;
        else if (fill_grant)
            fill_next <= fill_next + 4'd1;
    end

    // ------------------------------------------------------------------------
    // Page outcome
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (start) begin
            outcome_fail    <= 1'b0;
            outcome_timeout <= 1'b0;
            outcome_abort   <= 1'b0;
        end else begin
            if (result & kind == KIND_STATUS)
                outcome_fail <= result_fail;
            if ((state == STATE_GUARD | state == STATE_WAIT) & timeout_done)
                outcome_timeout <= 1'b1;
            if (abort_now)
                outcome_abort <= 1'b1;
            if (state == STATE_GUARD & ~timeout_done & ~low_now & guard_done & confirm_pending)
                outcome_abort <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign head_pop       = (state == STATE_REPORT & status_grant) | read_done;

    assign phase_request  = (state == STATE_ISSUE) & (kind != KIND_DATA_IN | data_in_ready);
    assign phase_kind     = kind;
    assign phase_sector   = sector;
    assign phase_last     = sector_last;

    assign fill_request   = fill_open;
    assign fill_sector    = fill_next;
    assign buffer_release = abort_now & is_program;

    assign status_request = (state == STATE_REPORT);
    assign status_byte    = {1'b1, 3'b000, outcome_abort, outcome_timeout, outcome_fail,
                             outcome_abort | outcome_timeout | outcome_fail};

endmodule
