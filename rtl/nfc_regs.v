// ============================================================================
// nfc_regs.v : register port and register side of the core link
// ============================================================================

module nfc_regs #(
    parameter NUM_DIES = 16
) (
    input  wire        clock,
    input  wire        reset_n,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output wire        core_request,
    output wire [2:0]  core_op,
    output wire [9:0]  core_address,
    output wire [63:0] core_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_response,
    input  wire        core_settings_loaded
);

    // Register addresses
    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_CONTROL       = 8'h04;
    localparam [7:0] ADDR_DIE_RATE      = 8'h08;
    localparam [7:0] ADDR_T_WB          = 8'h0C;
    localparam [7:0] ADDR_BUSY_TIMEOUT  = 8'h10;
    localparam [7:0] ADDR_BUS_WAIT      = 8'h14;
    localparam [7:0] ADDR_STATUS_SELECT = 8'h18;
    localparam [7:0] ADDR_STATUS_BYTE   = 8'h1C;
    localparam [7:0] ADDR_SLOT_RELEASE  = 8'h20;
    localparam [7:0] ADDR_SLOT_HELD     = 8'h24;

    // Core link operations
    localparam [2:0] OP_SETTINGS        = 3'd1;
    localparam [2:0] OP_RELEASE         = 3'd2;
    localparam [2:0] OP_STATUS          = 3'd3;
    localparam [2:0] OP_STATISTIC       = 3'd4;
    localparam [2:0] OP_SLOT_HELD       = 3'd5;

    // Core link states
    localparam [1:0] LINK_IDLE          = 2'd0;
    localparam [1:0] LINK_REQUEST       = 2'd1;
    localparam [1:0] LINK_RELEASE       = 2'd2;

    localparam [7:0] DIE_COUNT          = NUM_DIES;

    reg  [3:0]  sectors_minus_one_q;
    reg         write_protect_q;
    reg  [15:0] die_rate_q;
    reg  [15:0] t_wb_q;
    reg  [23:0] busy_timeout_q;
    reg  [7:0]  bus_wait_q;
    reg  [9:0]  status_select_q;

    reg         ack_q;
    reg  [31:0] rdata_q;
    reg         access_pending_q;
    reg         settings_pending_q;

    reg  [1:0]  link_state_q;
    reg         request_q;
    reg  [2:0]  op_q;
    reg  [9:0]  address_q;
    reg  [63:0] wdata_q;

    wire        ack_synced;
    wire        loaded_synced;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    wire [7:0]  register_address;
    wire        die_count_hit;
    wire        core_read;
    wire        core_write;
    wire        access_start;
    wire        local_access;
    wire        settings_write;
    wire        unused_bits;

    // Bits ignored by the register map
    assign unused_bits = &{1'b0, reg_addr[1:0], reg_wdata[31:24]};

    assign register_address = {reg_addr[7:2], 2'b00};
    assign die_count_hit    = reg_addr[7] && {4'd0, reg_addr[5:2]} < DIE_COUNT;

    assign core_read  = !reg_we
                     && (register_address == ADDR_STATUS_BYTE
                      || register_address == ADDR_SLOT_HELD
                      || die_count_hit);
    assign core_write = reg_we && register_address == ADDR_SLOT_RELEASE;

    assign access_start   = reg_req && !ack_q && !access_pending_q;
    assign local_access   = access_start && !core_read && !core_write;
    assign settings_write = local_access
                         && reg_we
                         && register_address >= ADDR_CONTROL
                         && register_address <= ADDR_BUS_WAIT;

    // Local read data
    reg [31:0] local_rdata;

    always @(*) begin
        case (register_address)
            ADDR_ID:            local_rdata = {16'h4E46, 8'h01, DIE_COUNT};
            ADDR_CONTROL:       local_rdata = {23'd0, write_protect_q, 4'd0, sectors_minus_one_q};
            ADDR_DIE_RATE:      local_rdata = {16'd0, die_rate_q};
            ADDR_T_WB:          local_rdata = {16'd0, t_wb_q};
            ADDR_BUSY_TIMEOUT:  local_rdata = {8'd0, busy_timeout_q};
            ADDR_BUS_WAIT:      local_rdata = {24'd0, bus_wait_q};
            ADDR_STATUS_SELECT: local_rdata = {22'd0, status_select_q};
            default:            local_rdata = 32'd0;
        endcase
    end

    // Core access bundle, decoded from the held request
    reg [2:0] access_op;
    reg [9:0] access_address;

    always @(*) begin
        case (register_address)
            ADDR_STATUS_BYTE: begin
                access_op      = OP_STATUS;
                access_address = status_select_q;
            end
            ADDR_SLOT_HELD: begin
                access_op      = OP_SLOT_HELD;
                access_address = 10'd0;
            end
            ADDR_SLOT_RELEASE: begin
                access_op      = OP_RELEASE;
                access_address = {6'd0, reg_wdata[3:0]};
            end
            default: begin
                access_op      = OP_STATISTIC;
                access_address = {5'd0, reg_addr[6], reg_addr[5:2]};
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            sectors_minus_one_q <= 4'd3;
            write_protect_q     <= 1'b0;
            die_rate_q          <= 16'd0;
            t_wb_q              <= 16'd96;
            busy_timeout_q      <= 24'hFF_FFFF;
            bus_wait_q          <= 8'd128;
            status_select_q     <= 10'd0;
        end else if (local_access && reg_we) begin
            case (register_address)
                ADDR_CONTROL: begin
                    sectors_minus_one_q <= reg_wdata[3:0];
                    write_protect_q     <= reg_wdata[8];
                end
                ADDR_DIE_RATE:      die_rate_q      <= reg_wdata[15:0];
                ADDR_T_WB:          t_wb_q          <= reg_wdata[15:0];
                ADDR_BUSY_TIMEOUT:  busy_timeout_q  <= reg_wdata[23:0];
                ADDR_BUS_WAIT:      bus_wait_q      <= reg_wdata[7:0];
                ADDR_STATUS_SELECT: status_select_q <= reg_wdata[9:0];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Port response
    // ------------------------------------------------------------------------

    wire access_done;

    assign access_done = link_state_q == LINK_REQUEST && ack_synced && op_q != OP_SETTINGS;

    always @(posedge clock) begin
        if (!reset_n) begin
            ack_q            <= 1'b0;
            access_pending_q <= 1'b0;
        end else begin
            ack_q <= local_access || access_done;
            if (access_start && !local_access) begin
                access_pending_q <= 1'b1;
            end else if (access_done) begin
                access_pending_q <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (access_done) begin
            rdata_q <= core_response;
        end else if (local_access) begin
            rdata_q <= local_rdata;
        end
    end

    assign reg_ack   = ack_q && reset_n;
    assign reg_rdata = rdata_q;

    // ------------------------------------------------------------------------
    // Core link
    // ------------------------------------------------------------------------

    nfc_sync u_ack_sync (
        .clock    (clock),
        .data_in  (core_ack),
        .data_out (ack_synced)
    );

    nfc_sync u_loaded_sync (
        .clock    (clock),
        .data_in  (core_settings_loaded),
        .data_out (loaded_synced)
    );

    wire settings_wanted;

    // The core shows settings_loaded low from its reset until a copy lands
    assign settings_wanted = settings_pending_q || !loaded_synced;

    // Handshake sequence
    always @(posedge clock) begin
        if (!reset_n) begin
            link_state_q <= LINK_RELEASE;
            request_q    <= 1'b0;
        end else begin
            case (link_state_q)
                LINK_IDLE: begin
                    if (settings_wanted || access_pending_q) begin
                        link_state_q <= LINK_REQUEST;
                        request_q    <= 1'b1;
                    end
                end
                LINK_REQUEST: begin
                    if (ack_synced) begin
                        link_state_q <= LINK_RELEASE;
                        request_q    <= 1'b0;
                    end
                end
                LINK_RELEASE: begin
                    if (!ack_synced) begin
                        link_state_q <= LINK_IDLE;
                    end
                end
                default: begin
                    link_state_q <= LINK_RELEASE;
                end
            endcase
        end
    end

    // Settings resend after a write
    always @(posedge clock) begin
        if (!reset_n) begin
            settings_pending_q <= 1'b0;
        end else if (settings_write) begin
            settings_pending_q <= 1'b1;
        end else if (link_state_q == LINK_IDLE) begin
            settings_pending_q <= 1'b0;
        end
    end

    // Held bundle, loaded as the request rises. The settings need 69 bits,
    // so the CONTROL fields travel in the address field of a settings copy.
    always @(posedge clock) begin
        if (link_state_q == LINK_IDLE && settings_wanted) begin
            op_q      <= OP_SETTINGS;
            address_q <= {5'd0, write_protect_q, sectors_minus_one_q};
            wdata_q   <= {bus_wait_q, busy_timeout_q, t_wb_q, die_rate_q};
        end else if (link_state_q == LINK_IDLE && access_pending_q) begin
            op_q      <= access_op;
            address_q <= access_address;
        end
    end

    assign core_request = request_q;
    assign core_op      = op_q;
    assign core_address = address_q;
    assign core_wdata   = wdata_q;

endmodule
