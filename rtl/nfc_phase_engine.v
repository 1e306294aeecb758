// ============================================================================
// nfc_phase_engine.v : bus cycle sequence of one channel phase
// ============================================================================

module nfc_phase_engine (
    input  wire       clk,
    input  wire       reset_n,

    // phase control
    input  wire       cancel,
    input  wire       start,
    input  wire       collect_done,

    // descriptor fields
    input  wire [2:0] kind,
    input  wire       valid,
    input  wire       rate_match,
    input  wire       has_command2,
    input  wire       row_only,
    input  wire [7:0] bus_wait,

    // cycle of the next bus word
    output wire       idle,
    output wire       launch,
    output wire       select,
    output wire       command_cycle,
    output wire       second_command,
    output wire       address_cycle,
    output wire       write_cycle,
    output wire       read_cycle,
    output wire       collecting,
    output wire       finish,
    output reg  [9:0] count
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam [2:0] KIND_CMD_ADDR = 3'd1;
    localparam [2:0] KIND_CMD      = 3'd2;
    localparam [2:0] KIND_DATA_IN  = 3'd3;
    localparam [2:0] KIND_DATA_OUT = 3'd4;
    localparam [2:0] KIND_STATUS   = 3'd5;

    localparam [3:0] STEP_IDLE     = 4'd0;
    localparam [3:0] STEP_START    = 4'd1;
    localparam [3:0] STEP_COMMAND1 = 4'd2;
    localparam [3:0] STEP_ADDRESS  = 4'd3;
    localparam [3:0] STEP_COMMAND2 = 4'd4;
    localparam [3:0] STEP_WAIT     = 4'd5;
    localparam [3:0] STEP_WRITE    = 4'd6;
    localparam [3:0] STEP_READ     = 4'd7;
    localparam [3:0] STEP_DRAIN    = 4'd8;
    localparam [3:0] STEP_END      = 4'd9;

    localparam [9:0] SECTOR_LAST   = 10'd513;

    reg  [3:0] step;
    reg  [3:0] step_next;
    reg  [9:0] count_next;

    // ------------------------------------------------------------------------
    // Kind decode
    // ------------------------------------------------------------------------

    wire is_cmd_addr = (kind == KIND_CMD_ADDR);
    wire is_cmd      = (kind == KIND_CMD);
    wire is_data_in  = (kind == KIND_DATA_IN);
    wire is_data_out = (kind == KIND_DATA_OUT);
    wire is_status   = (kind == KIND_STATUS);

    wire [3:0] data_step     = is_data_in ? STEP_WRITE : STEP_READ;
    wire [2:0] address_first = (is_cmd_addr & row_only) ? 3'd2 : 3'd0;
    wire [2:0] address_last  = is_cmd_addr ? 3'd4 : 3'd1;
    wire [9:0] read_last     = is_data_out ? SECTOR_LAST : 10'd0;
    wire       no_wait       = (bus_wait == 8'd0);

    // ------------------------------------------------------------------------
    // Step sequence
    // ------------------------------------------------------------------------

    // The data step always begins with count 0 and the wait step with count 1,
    // so that the wait ends when count equals bus_wait.
    always @(*) begin
        step_next  = step;
        count_next = count + 10'd1;

        case (step)
            STEP_IDLE: begin
                count_next = 10'd0;
                if (start)
                    step_next = STEP_START;
            end

            STEP_START: begin
                count_next = 10'd0;
                if (!valid)
                    step_next = STEP_END;
                else if (rate_match)
                    step_next = STEP_COMMAND1;
            end

            STEP_COMMAND1: begin
                if (is_cmd) begin
                    step_next = STEP_END;
                end else if (is_status) begin
                    count_next = no_wait ? 10'd0 : 10'd1;
                    step_next  = no_wait ? STEP_READ : STEP_WAIT;
                end else begin
                    count_next = {7'd0, address_first};
                    step_next  = STEP_ADDRESS;
                end
            end

            STEP_ADDRESS: begin
                if (count[2:0] == address_last) begin
                    count_next = no_wait ? 10'd0 : 10'd1;
                    if (is_data_in)
                        step_next = no_wait ? STEP_WRITE : STEP_WAIT;
                    else if (is_data_out | has_command2)
                        step_next = STEP_COMMAND2;
                    else
                        step_next = STEP_END;
                end
            end

            STEP_COMMAND2: begin
                count_next = no_wait ? 10'd0 : 10'd1;
                if (is_data_out)
                    step_next = no_wait ? STEP_READ : STEP_WAIT;
                else
                    step_next = STEP_END;
            end

            STEP_WAIT: begin
                if (count[7:0] == bus_wait) begin
                    count_next = 10'd0;
                    step_next  = data_step;
                end
            end

            STEP_WRITE: begin
                if (count == SECTOR_LAST)
                    step_next = STEP_END;
            end

            STEP_READ: begin
                if (count == read_last)
                    step_next = STEP_DRAIN;
            end

            STEP_DRAIN: begin
                if (collect_done)
                    step_next = STEP_END;
            end

            default: begin
                count_next = 10'd0;
                step_next  = STEP_IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n | cancel) begin
            step  <= STEP_IDLE;
            count <= 10'd0;
        end else begin
            step  <= step_next;
            count <= count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle decode
    // ------------------------------------------------------------------------

    // Every output here describes the bus cycle that the PHY registers will
    // show after the next edge, so a cancel must clear them in the same cycle.
    // The launch cycle drives CE alone, which also gives the program prefetch
    // the time it needs when bus_wait is 0.
    wire in_start   = (step == STEP_START);
    wire in_phase   = (step >= STEP_COMMAND1) & (step <= STEP_DRAIN);

    assign idle           = (step == STEP_IDLE);
    assign launch         = in_start & valid & rate_match & ~cancel;
    assign select         = (in_phase | launch) & ~cancel;
    assign command_cycle  = ((step == STEP_COMMAND1) | (step == STEP_COMMAND2)) & ~cancel;
    assign second_command = (step == STEP_COMMAND2);
    assign address_cycle  = (step == STEP_ADDRESS) & ~cancel;
    assign write_cycle    = (step == STEP_WRITE) & ~cancel;
    assign read_cycle     = (step == STEP_READ) & ~cancel;
    assign collecting     = (step == STEP_READ) | (step == STEP_DRAIN);
    assign finish         = (step == STEP_END) & ~cancel;

endmodule
