// ============================================================================
// nfc_phase_issue.v : bus phase issue, rate grouping and switch
// ============================================================================

module nfc_phase_issue #(
    parameter NUM_DIES = 16
) (
    input  wire                    clk,
    input  wire                    reset_n,
    input  wire                    open,

    input  wire [NUM_DIES-1:0]     phase_request,
    input  wire [3*NUM_DIES-1:0]   phase_kind,
    input  wire [4*NUM_DIES-1:0]   phase_sector,
    input  wire [NUM_DIES-1:0]     phase_last,
    output wire [NUM_DIES-1:0]     phase_grant,

    input  wire [28*NUM_DIES-1:0]  head_entry,
    input  wire [2*NUM_DIES-1:0]   head_opcode,
    input  wire [NUM_DIES-1:0]     die_rate,
    input  wire [7:0]              bus_wait,

    input  wire                    read_free,
    input  wire                    read_next,
    input  wire [NUM_DIES-1:0]     data_in_buffer,

    output wire                    grant_valid,
    output wire [3:0]              grant_die,
    output wire [2:0]              grant_kind,
    output wire [13:0]             grant_tag,
    output wire                    grant_last,
    output wire                    grant_buffer,

    output wire                    desc_push,
    output wire [63:0]             desc_data,
    input  wire                    desc_full,
    input  wire                    desc_reset_busy,

    output wire                    result_pop,
    input  wire                    result_empty,
    input  wire [15:0]             result_data,
    input  wire                    result_reset_busy,

    output wire                    result_valid,
    output wire [NUM_DIES-1:0]     result_select,
    output wire [3:0]              result_die,
    output wire [2:0]              result_kind,
    output wire                    result_fail,
    output wire                    result_crc,
    output wire                    channel_reset,

    input  wire                    rate_request,
    output wire                    rate_load,
    output wire                    rate_value,
    input  wire                    fast_enable_synced,
    input  wire                    slow_enable_synced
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

    localparam [2:0] STEP_ACK      = 3'd0;
    localparam [2:0] STEP_LATCH    = 3'd1;
    localparam [2:0] STEP_PICK     = 3'd2;
    localparam [2:0] STEP_BUILD    = 3'd3;
    localparam [2:0] STEP_DRAIN    = 3'd4;

    // Phases issued at one rate while the other rate waits, before a
    // switch is forced. Without it a busy group can starve the other.
    localparam [5:0] SWITCH_AFTER  = 6'd32;

    localparam integer DIE_BITS = $clog2(NUM_DIES);

    // ------------------------------------------------------------------------
    // Channel reset from the crossings
    // ------------------------------------------------------------------------
    reg   reset_busy_q;
    wire  reset_busy;
    wire  frozen;

    assign reset_busy    = desc_reset_busy | result_reset_busy;
    assign channel_reset = reset_busy_q & ~reset_busy;
    assign frozen        = ~open | reset_busy | reset_busy_q;

    always @(posedge clk) begin
        if (!reset_n)
            reset_busy_q <= 1'b0;
        else
            reset_busy_q <= reset_busy;
    end

    // ------------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------------
    reg  [NUM_DIES-1:0] ready;
    reg  [NUM_DIES-1:0] rate_match;
    wire [NUM_DIES-1:0] same_rate;
    wire [NUM_DIES-1:0] other_rate;
    wire                rate_q;

    always @(*) begin : die_eligibility
        integer d;
        for (d = 0; d < NUM_DIES; d = d + 1) begin
            ready[d]      = phase_request[d] & (phase_kind[3*d +: 3] != KIND_DATA_OUT | read_free);
            rate_match[d] = (die_rate[d] == rate_q);
        end
    end

    assign same_rate  = ready & rate_match;
    assign other_rate = ready & ~rate_match;

    // ------------------------------------------------------------------------
    // Issue steps
    // ------------------------------------------------------------------------
    reg  [2:0]          step;
    reg  [NUM_DIES-1:0] eligible;
    reg  [NUM_DIES-1:0] above_last;
    reg  [3:0]          chosen;
    reg  [5:0]          other_wait;
    reg                 desc_held;
    reg  [63:0]         desc_word;
    reg  [4:0]          outstanding;

    wire                desc_leave;
    wire                can_latch;
    wire                force_switch;
    wire                build_ok;
    wire                ack_match;
    wire [3:0]          pick;

    // No push while either crossing is in its unit reset or the reset is
    // being taken, so a held descriptor is either dropped at the channel
    // reset or sent after it, never sent while the engines count it lost.
    assign desc_leave   = desc_held & ~desc_full & ~reset_busy & ~reset_busy_q;
    assign can_latch    = ~frozen & (~desc_held | desc_leave);
    assign force_switch = (|other_rate) & (other_wait == SWITCH_AFTER);
    assign ack_match    = rate_q ? (slow_enable_synced & ~fast_enable_synced)
                                 : (fast_enable_synced & ~slow_enable_synced);

    always @(posedge clk) begin
        if (!reset_n) begin
            step       <= STEP_ACK;
            other_wait <= 6'd0;
        end else begin
            case (step)
                STEP_ACK: begin
                    if (ack_match)
                        step <= STEP_LATCH;
                end

                STEP_LATCH: begin
                    if (can_latch) begin
                        if ((|same_rate) & ~force_switch) begin
                            step       <= STEP_PICK;
                            other_wait <= (|other_rate) ? other_wait + 6'd1 : 6'd0;
                        end else if (|other_rate) begin
                            step       <= STEP_DRAIN;
                        end
                    end
                end

                STEP_PICK: begin
                    step <= STEP_BUILD;
                end

                STEP_BUILD: begin
                    step <= STEP_LATCH;
                end

                default: begin
                    if (outstanding == 5'd0 & ~desc_held & ~frozen) begin
                        step       <= STEP_ACK;
                        other_wait <= 6'd0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (step == STEP_LATCH)
            eligible <= same_rate;
    end

    // ------------------------------------------------------------------------
    // Round-robin pick
    // ------------------------------------------------------------------------
    // Two lowest-index searches run side by side, one over the dies above
    // the last grant and one over all, so the pick stays a shallow cone.
    // The pick step also checks the chosen die against the current state,
    // because the latch step saw the read buffers before the previous grant
    // reached them and the settings may have moved a die to the other rate.
    wire [NUM_DIES-1:0] upper = eligible & above_last;
    wire [3:0]          upper_index;
    wire [3:0]          lower_index;
    wire [NUM_DIES-1:0] upper_select;
    wire [NUM_DIES-1:0] lower_select;
    wire [NUM_DIES-1:0] pick_select;
    reg  [NUM_DIES-1:0] chosen_select;
    reg                 chosen_ok;

    nfc_first_set #(.WIDTH(NUM_DIES)) u_upper_first (
        .vector (upper),
        .index  (upper_index),
        .select (upper_select)
    );

    nfc_first_set #(.WIDTH(NUM_DIES)) u_lower_first (
        .vector (eligible),
        .index  (lower_index),
        .select (lower_select)
    );

    assign pick        = (|upper) ? upper_index : lower_index;
    assign pick_select = (|upper) ? upper_select : lower_select;

    always @(posedge clk) begin
        if (step == STEP_PICK) begin
            chosen        <= pick;
            chosen_select <= pick_select;
            chosen_ok     <= |(pick_select & same_rate);
        end
    end

    always @(posedge clk) begin : pointer_mask
        integer d;
        if (!reset_n) begin
            above_last <= {NUM_DIES{1'b0}};
        end else if (build_ok) begin
            for (d = 0; d < NUM_DIES; d = d + 1)
                above_last[d] <= (d[3:0] > chosen);
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor build
    // ------------------------------------------------------------------------
    // Per-die record: {kind, opcode, entry, sector, last, program buffer}
    genvar g;

    wire [38:0] die_record [0:NUM_DIES-1];

    generate
        for (g = 0; g < NUM_DIES; g = g + 1) begin : record_of_die
            assign die_record[g] = {phase_kind[3*g +: 3],
                                    head_opcode[2*g +: 2],
                                    head_entry[28*g +: 28],
                                    phase_sector[4*g +: 4],
                                    phase_last[g],
                                    data_in_buffer[g]};
        end
    endgenerate

    wire [38:0] record      = die_record[chosen[DIE_BITS-1:0]];
    wire [2:0]  kind        = record[38:36];
    wire [1:0]  opcode      = record[35:34];
    wire [27:0] entry       = record[33:6];
    wire [3:0]  sector      = record[5:2];
    wire        last        = record[1];
    wire        is_cmd_addr = (kind == KIND_CMD_ADDR);
    wire        buffer      = (kind == KIND_DATA_IN) ? record[0] : read_next;

    reg  [7:0]  command1;
    reg  [7:0]  command2;
    reg  [2:0]  address_cycles;

    assign build_ok = (step == STEP_BUILD) & ~frozen & chosen_ok;

    always @(*) begin
        command2       = 8'h00;
        address_cycles = 3'd0;
        case (kind)
            KIND_CMD_ADDR: begin
                if (opcode == OP_READ) begin
                    command1       = 8'h00;
                    command2       = 8'h30;
                    address_cycles = 3'd5;
                end else if (opcode == OP_PROGRAM) begin
                    command1       = 8'h80;
                    address_cycles = 3'd5;
                end else begin
                    command1       = 8'h60;
                    command2       = 8'hD0;
                    address_cycles = 3'd3;
                end
            end
            KIND_CMD:      command1 = 8'h10;
            KIND_DATA_IN:  command1 = 8'h85;
            KIND_DATA_OUT: command1 = 8'h05;
            default:       command1 = 8'h70;
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n)
            desc_held <= 1'b0;
        else if (channel_reset)
            desc_held <= 1'b0;
        else if (build_ok)
            desc_held <= 1'b1;
        else if (desc_leave)
            desc_held <= 1'b0;
    end

    always @(posedge clk) begin
        if (step == STEP_BUILD) begin
            desc_word <= {5'd0,
                          rate_q,
                          bus_wait,
                          buffer,
                          is_cmd_addr ? 4'd0 : sector,
                          entry[17:0],
                          address_cycles,
                          is_cmd_addr & (opcode != OP_PROGRAM),
                          command2,
                          command1,
                          chosen,
                          kind};
        end
    end

    generate
        for (g = 0; g < NUM_DIES; g = g + 1) begin : grant_decode
            assign phase_grant[g] = build_ok & chosen_select[g];
        end
    endgenerate

    // Buffer owners take the grant one cycle later
    reg         grant_valid_q;
    reg  [3:0]  grant_die_q;
    reg  [2:0]  grant_kind_q;
    reg  [13:0] grant_tag_q;
    reg         grant_last_q;
    reg         grant_buffer_q;

    always @(posedge clk) begin
        if (!reset_n)
            grant_valid_q <= 1'b0;
        else
            grant_valid_q <= build_ok;
    end

    always @(posedge clk) begin
        if (step == STEP_BUILD) begin
            grant_die_q    <= chosen;
            grant_kind_q   <= kind;
            grant_tag_q    <= {entry[27:18], sector};
            grant_last_q   <= last;
            grant_buffer_q <= buffer;
        end
    end

    assign grant_valid  = grant_valid_q;
    assign grant_die    = grant_die_q;
    assign grant_kind   = grant_kind_q;
    assign grant_tag    = grant_tag_q;
    assign grant_last   = grant_last_q;
    assign grant_buffer = grant_buffer_q;

    assign desc_push    = desc_held & ~reset_busy & ~reset_busy_q & reset_n;
    assign desc_data    = desc_word;

    // ------------------------------------------------------------------------
    // Results and the outstanding-phase count
    // ------------------------------------------------------------------------
    reg                 result_full;
    wire                unused_status;
    reg  [2:0]          result_kind_q;
    reg  [3:0]          result_die_q;
    reg                 result_fail_q;
    reg                 result_crc_q;
    reg  [NUM_DIES-1:0] result_onehot;
    wire                pop;

    assign pop = ~result_empty & reset_n;

    // Only status bit 0 (pass/fail) of the NAND status byte is kept
    assign unused_status = &{1'b0, result_data[14:8]};

    always @(posedge clk) begin
        if (!reset_n)
            result_full <= 1'b0;
        else
            result_full <= pop;
    end

    always @(posedge clk) begin : result_capture
        integer d;
        if (pop) begin
            result_kind_q <= result_data[2:0];
            result_die_q  <= result_data[6:3];
            result_fail_q <= result_data[7];
            result_crc_q  <= result_data[15];
            for (d = 0; d < NUM_DIES; d = d + 1)
                result_onehot[d] <= (result_data[6:3] == d[3:0]);
        end
    end

    // Every descriptor returns one result, so the count is zero exactly when
    // both crossings and the sequencer are empty.
    always @(posedge clk) begin
        if (!reset_n)
            outstanding <= 5'd0;
        else if (channel_reset)
            outstanding <= 5'd0;
        else
            outstanding <= outstanding + {4'd0, desc_leave} - {4'd0, pop};
    end

    assign result_pop    = pop;
    assign result_valid  = result_full;
    assign result_select = result_onehot & {NUM_DIES{result_full}};
    assign result_kind   = result_kind_q;
    assign result_die    = result_die_q;
    assign result_fail   = result_fail_q;
    assign result_crc    = result_crc_q;

    // ------------------------------------------------------------------------
    // Rate request
    // ------------------------------------------------------------------------
    // The request register sits in the clock mux and keeps its value through
    // a core reset, so a switch caught by the reset runs to its end and the
    // scheduler waits for the acknowledge before it issues again.
    assign rate_q     = rate_request;
    assign rate_load  = reset_n & (step == STEP_DRAIN) & (outstanding == 5'd0) & ~desc_held & ~frozen;
    assign rate_value = ~rate_q;

endmodule
