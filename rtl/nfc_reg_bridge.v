// ============================================================================
// nfc_reg_bridge.v : core side of the register link
// ============================================================================

module nfc_reg_bridge (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        core_request,
    input  wire [2:0]  core_op,
    input  wire [9:0]  core_address,
    input  wire [63:0] core_wdata,
    output wire        core_ack,
    output wire [31:0] core_response,
    output wire        settings_loaded,

    output wire        settings_valid,
    output wire [3:0]  settings_sectors_minus_one,
    output wire        settings_write_protect,
    output wire [15:0] settings_die_rate,
    output wire [15:0] settings_t_wb,
    output wire [23:0] settings_busy_timeout,
    output wire [7:0]  settings_bus_wait,

    output wire        release_valid,
    output wire [3:0]  release_slot,

    output wire        status_read_valid,
    output wire [3:0]  status_read_slot,
    output wire [5:0]  status_read_page,
    input  wire        status_read_done,
    input  wire [7:0]  status_read_byte,

    output wire        stat_read_valid,
    output wire [3:0]  stat_read_die,
    output wire        stat_read_select,
    input  wire        stat_read_done,
    input  wire [31:0] stat_read_value,

    input  wire [15:0] slot_held
);

    // Core link operations
    localparam [2:0] OP_SETTINGS    = 3'd1;
    localparam [2:0] OP_RELEASE     = 3'd2;
    localparam [2:0] OP_STATUS      = 3'd3;
    localparam [2:0] OP_STATISTIC   = 3'd4;
    localparam [2:0] OP_SLOT_HELD   = 3'd5;

    // Bridge states
    localparam [1:0] BRIDGE_IDLE    = 2'd0;
    localparam [1:0] BRIDGE_ISSUE   = 2'd1;
    localparam [1:0] BRIDGE_WAIT    = 2'd2;
    localparam [1:0] BRIDGE_ACK     = 2'd3;

    reg  [1:0]  state_q;
    reg  [2:0]  op_q;
    reg  [9:0]  address_q;
    reg  [63:0] data_q;
    reg         ack_q;
    reg  [31:0] response_q;
    reg  [6:0]  guard_q;
    reg         withdrawn_q;
    reg         loaded_q;

    wire        request_synced;

    nfc_sync u_request_sync (
        .clock    (clock),
        .data_in  (core_request),
        .data_out (request_synced)
    );

    // ------------------------------------------------------------------------
    // Operation issue
    // ------------------------------------------------------------------------

    wire        served;
    wire        waits;
    wire        done;
    wire [31:0] immediate_response;

    assign served = state_q == BRIDGE_ISSUE && request_synced;
    assign waits  = op_q == OP_STATUS || op_q == OP_STATISTIC;
    assign done   = op_q == OP_STATUS ? status_read_done : stat_read_done;

    assign immediate_response = op_q == OP_SLOT_HELD ? {16'd0, slot_held} : 32'd0;

    // Only a register reset drops a request before its acknowledge. The drop
    // lasts at least three register cycles, so it is always seen here and the
    // operation in progress ends without an acknowledge.
    always @(posedge clock) begin
        if (!reset_n) begin
            state_q     <= BRIDGE_IDLE;
            ack_q       <= 1'b0;
            withdrawn_q <= 1'b0;
        end else begin
            case (state_q)
                BRIDGE_IDLE: begin
                    withdrawn_q <= 1'b0;
                    if (request_synced && guard_q[6]) begin
                        state_q <= BRIDGE_ISSUE;
                    end
                end
                BRIDGE_ISSUE: begin
                    if (!served) begin
                        state_q <= BRIDGE_IDLE;
                    end else if (waits) begin
                        state_q <= BRIDGE_WAIT;
                    end else begin
                        state_q <= BRIDGE_ACK;
                        ack_q   <= 1'b1;
                    end
                end
                BRIDGE_WAIT: begin
                    if (!request_synced) begin
                        withdrawn_q <= 1'b1;
                    end
                    if (done && (withdrawn_q || !request_synced)) begin
                        state_q <= BRIDGE_IDLE;
                    end else if (done) begin
                        state_q <= BRIDGE_ACK;
                        ack_q   <= 1'b1;
                    end
                end
                BRIDGE_ACK: begin
                    if (!request_synced) begin
                        state_q <= BRIDGE_IDLE;
                        ack_q   <= 1'b0;
                    end
                end
                default: ;
            endcase
        end
    end

    // Bundle capture, stable since the request rose
    always @(posedge clock) begin
        if (state_q == BRIDGE_IDLE && request_synced && guard_q[6]) begin
            op_q      <= core_op;
            address_q <= core_address;
            data_q    <= core_wdata;
        end
    end

    // Response, held until the next served operation
    always @(posedge clock) begin
        if (served && !waits) begin
            response_q <= immediate_response;
        end else if (state_q == BRIDGE_WAIT && done) begin
            response_q <= op_q == OP_STATUS ? {24'd0, status_read_byte} : stat_read_value;
        end
    end

    // Serve nothing for 64 cycles after a core reset. A request answered just
    // before the reset may still be in capture on the register side, and it
    // is dropped there within four register and three core cycles. Serving
    // it again earlier would change the response under capture.
    always @(posedge clock) begin
        if (!reset_n) begin
            guard_q <= 7'd0;
        end else if (!guard_q[6]) begin
            guard_q <= guard_q + 1'b1;
        end
    end

    // Settings copy landed since reset
    always @(posedge clock) begin
        if (!reset_n) begin
            loaded_q <= 1'b0;
        end else if (served && op_q == OP_SETTINGS) begin
            loaded_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign core_ack                   = ack_q;
    assign core_response              = response_q;
    assign settings_loaded            = loaded_q;

    assign settings_valid             = served && op_q == OP_SETTINGS;
    assign settings_sectors_minus_one = address_q[3:0];
    assign settings_write_protect     = address_q[4];
    assign settings_die_rate          = data_q[15:0];
    assign settings_t_wb              = data_q[31:16];
    assign settings_busy_timeout      = data_q[55:32];
    assign settings_bus_wait          = data_q[63:56];

    assign release_valid              = served && op_q == OP_RELEASE;
    assign release_slot               = address_q[3:0];

    assign status_read_valid          = served && op_q == OP_STATUS;
    assign status_read_slot           = address_q[3:0];
    assign status_read_page           = address_q[9:4];

    assign stat_read_valid            = served && op_q == OP_STATISTIC;
    assign stat_read_die              = address_q[3:0];
    assign stat_read_select           = address_q[4];

endmodule
