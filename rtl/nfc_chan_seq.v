// ============================================================================
// nfc_chan_seq.v : NAND channel sequencer on the PHY interface
// ============================================================================

module nfc_chan_seq #(
    parameter NUM_DIES = 16
) (
    input  wire                clk,
    input  wire                reset_n,

    // descriptor crossing, read side
    output wire                desc_pop,
    input  wire                desc_empty,
    input  wire [63:0]         desc_data,
    input  wire                desc_unit_reset_busy,

    // result crossing, write side
    output wire                result_push,
    input  wire                result_full,
    output wire [15:0]         result_data,
    input  wire                result_unit_reset_busy,

    // program buffers, channel side
    output wire [1:0]          prog_fifo_read_enable,
    output wire [6:0]          prog_fifo_read_address,
    input  wire [63:0]         prog_fifo0_read_data,
    input  wire [63:0]         prog_fifo1_read_data,

    // read buffers, channel side
    output reg  [1:0]          read_fifo_write_enable,
    output reg  [6:0]          read_fifo_write_address,
    output reg  [63:0]         read_fifo_write_data,

    // quasi-static levels
    input  wire                write_protect,
    input  wire                slow_enable,

    // PHY
    output wire [15:0]         phy_dq_out,
    output wire                phy_dq_oe,
    output wire                phy_cle,
    output wire                phy_ale,
    output wire                phy_we,
    output wire                phy_re,
    output wire [NUM_DIES-1:0] phy_ce_n,
    output wire                phy_wp_n,
    output wire                phy_rate,
    input  wire [15:0]         phy_dq_in,
    input  wire                phy_dq_in_valid
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [2:0]  KIND_CMD_ADDR = 3'd1;
    localparam [2:0]  KIND_DATA_IN  = 3'd3;
    localparam [2:0]  KIND_DATA_OUT = 3'd4;
    localparam [2:0]  KIND_STATUS   = 3'd5;

    localparam [7:0]  COMMAND_DATA_IN     = 8'h85;
    localparam [7:0]  COMMAND_DATA_OUT    = 8'h05;
    localparam [7:0]  COMMAND_DATA_OUT_GO = 8'hE0;
    localparam [7:0]  COMMAND_STATUS      = 8'h70;

    localparam [4:0]  DIE_LIMIT   = NUM_DIES[4:0];
    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    localparam [NUM_DIES-1:0] DIE0_SELECT = 1;

    // ------------------------------------------------------------------------
    // Descriptor intake
    // ------------------------------------------------------------------------

    // A unit reset of either crossing cuts the phase short and drops its
    // result, so nothing from before a core or channel reset reaches the core
    // after it.
    wire abort = desc_unit_reset_busy | result_unit_reset_busy;

    wire        idle;
    wire        launch;
    wire        select;
    wire        command_cycle;
    wire        second_command;
    wire        address_cycle;
    wire        write_cycle;
    wire        read_cycle;
    wire        collecting;
    wire        finish;
    wire [9:0]  count;

    reg         result_pending;
    reg  [9:0]  strobes_pending;
    reg         collect_done;

    reg  [2:0]  kind;
    reg  [3:0]  die;
    reg  [7:0]  command1;
    reg  [7:0]  command2;
    reg         has_command2;
    reg         row_only;
    reg  [17:0] row;
    reg  [3:0]  sector;
    reg         buffer;
    reg  [7:0]  bus_wait;
    reg         rate;
    reg         valid;

    // Field decode
    wire [2:0] next_kind  = desc_data[2:0];
    wire [3:0] next_die   = desc_data[6:3];
    wire       next_valid = (next_kind >= KIND_CMD_ADDR) & (next_kind <= KIND_STATUS) & ({1'b0, next_die} < DIE_LIMIT);

    // Data-in, data-out and status phases send fixed opcodes, so their command
    // fields are ignored.
    wire [7:0] next_command1 = (next_kind == KIND_DATA_IN)  ? COMMAND_DATA_IN  :
                               (next_kind == KIND_DATA_OUT) ? COMMAND_DATA_OUT :
                               (next_kind == KIND_STATUS)   ? COMMAND_STATUS   :
                                                              desc_data[14:7];
    wire [7:0] next_command2 = (next_kind == KIND_DATA_OUT) ? COMMAND_DATA_OUT_GO : desc_data[22:15];

    // Bits 63:59 are spare.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] desc_spare = desc_data[63:59];
    /* verilator lint_on UNUSEDSIGNAL */

    // Pop
    // A phase starts only after every read strobe of an aborted phase has been
    // answered, so that late words never land in the next phase.
    assign desc_pop = idle & ~desc_empty & ~abort & ~result_pending & (strobes_pending == 10'd0);

    // The descriptor registers follow the crossing head whenever the sequencer
    // is idle with no result waiting, which keeps the long pop decode off their
    // enables. The head in the pop cycle is the one that stays.
    wire take = idle & ~result_pending;

    always @(posedge clk) begin
        if (take) begin
            kind          <= next_kind;
            die           <= next_die;
            command1      <= next_command1;
            command2      <= next_command2;
            has_command2  <= desc_data[23];
            row_only      <= (desc_data[26:24] == 3'd3);
            row           <= desc_data[44:27];
            sector        <= desc_data[48:45];
            buffer        <= desc_data[49];
            bus_wait      <= desc_data[57:50];
            rate          <= desc_data[58];
            valid         <= next_valid;
        end
    end

    wire is_cmd_addr = (kind == KIND_CMD_ADDR);
    wire is_data_in  = (kind == KIND_DATA_IN);
    wire is_data_out = (kind == KIND_DATA_OUT);
    wire is_status   = (kind == KIND_STATUS);

    // ------------------------------------------------------------------------
    // Rate and phase sequence
    // ------------------------------------------------------------------------

    wire rate_slow;

    nfc_sync u_rate_sync (
        .clock    (clk),
        .data_in  (slow_enable),
        .data_out (rate_slow)
    );

    // A phase holds in its start step until phy_rate agrees with the rate bit
    // of its descriptor, which covers the synchronizer cycles after a clock
    // switch.
    wire rate_match = (rate_slow == rate);

    nfc_phase_engine u_engine (
        .clk            (clk),
        .reset_n        (reset_n),
        .cancel         (abort),
        .start          (desc_pop),
        .collect_done   (collect_done),
        .kind           (kind),
        .valid          (valid),
        .rate_match     (rate_match),
        .has_command2   (has_command2),
        .row_only       (row_only),
        .bus_wait       (bus_wait),
        .idle           (idle),
        .launch         (launch),
        .select         (select),
        .command_cycle  (command_cycle),
        .second_command (second_command),
        .address_cycle  (address_cycle),
        .write_cycle    (write_cycle),
        .read_cycle     (read_cycle),
        .collecting     (collecting),
        .finish         (finish),
        .count          (count)
    );

    // ------------------------------------------------------------------------
    // PHY inputs
    // ------------------------------------------------------------------------

    wire [15:0] key;
    wire [31:0] crc;

    reg  [15:0] dq_in;
    reg         dq_in_valid;
    reg  [9:0]  word_index;
    reg         read_staged;

    always @(posedge clk) begin
        dq_in <= phy_dq_in;
    end

    always @(posedge clk) begin
        if (!reset_n)
            dq_in_valid <= 1'b0;
        else
            dq_in_valid <= phy_dq_in_valid;
    end

    wire accept    = dq_in_valid & collecting & ~abort;
    wire data_word = accept & is_data_out & ~word_index[9];
    wire answered  = dq_in_valid & (strobes_pending != 10'd0);

    // Strobes in flight
    always @(posedge clk) begin
        if (!reset_n)
            strobes_pending <= 10'd0;
        else
            strobes_pending <= strobes_pending + {9'd0, read_cycle} - {9'd0, answered};
    end

    // ------------------------------------------------------------------------
    // Program stream
    // ------------------------------------------------------------------------

    // Word 0 is fetched at launch and waits in bus_word until the data step.
    // Word k is fetched at data count 4k-4, which leaves two cycles of buffer
    // latency and one of half select before its first half goes out, so the
    // 514 words run without a gap.
    reg  [6:0]  prog_address;
    reg  [1:0]  fetch_delay;
    reg  [2:0]  prime_delay;
    reg  [63:0] prog_word;
    reg  [15:0] bus_word;
    reg  [15:0] prog_half;

    wire prime = launch & is_data_in;
    wire fetch = prime | (write_cycle & (count[1:0] == 2'd0) & (prog_address != 7'd0));

    assign prog_fifo_read_enable  = {fetch & buffer, fetch & ~buffer};
    assign prog_fifo_read_address = prog_address;

    always @(posedge clk) begin
        if (!reset_n | abort) begin
            fetch_delay <= 2'b00;
            prime_delay <= 3'b000;
        end else begin
            fetch_delay <= {fetch_delay[0], fetch};
            prime_delay <= {prime_delay[1:0], prime};
        end
    end

    always @(posedge clk) begin
        if (take)
            prog_address <= 7'd0;
        else if (fetch)
            prog_address <= prog_address + 7'd1;
    end

    always @(posedge clk) begin
        if (fetch_delay[1])
            prog_word <= buffer ? prog_fifo1_read_data : prog_fifo0_read_data;
    end

    // Half select
    wire       word_load   = prime_delay[2] | (write_cycle & (count < 10'd511));
    wire [1:0] word_select = write_cycle ? (count[1:0] + 2'd1) : 2'd0;

    always @(*) begin
        case (word_select)
            2'd0:    prog_half = prog_word[15:0];
            2'd1:    prog_half = prog_word[31:16];
            2'd2:    prog_half = prog_word[47:32];
            default: prog_half = prog_word[63:48];
        endcase
    end

    // Returned words pass through bus_word on their way to the CRC, so that no
    // direction select sits in front of the CRC tree.
    always @(posedge clk) begin
        if (word_load)
            bus_word <= prog_half ^ key;
        else if (accept)
            bus_word <= dq_in;
    end

    // ------------------------------------------------------------------------
    // Read collection
    // ------------------------------------------------------------------------

    wire last_word = is_status | (word_index == 10'd513);

    always @(posedge clk) begin
        if (launch)
            word_index <= 10'd0;
        else if (accept)
            word_index <= word_index + 10'd1;
    end

    always @(posedge clk) begin
        if (!reset_n | launch)
            collect_done <= 1'b0;
        else if (accept & last_word)
            collect_done <= 1'b1;
    end

    // Pack and write
    always @(posedge clk) begin
        if (data_word)
            read_fifo_write_data <= {dq_in ^ key, read_fifo_write_data[63:16]};
    end

    always @(posedge clk) begin
        if (data_word)
            read_fifo_write_address <= word_index[8:2];
    end

    always @(posedge clk) begin
        if (!reset_n | abort)
            read_fifo_write_enable <= 2'b00;
        else
            read_fifo_write_enable <= {2{data_word & (word_index[1:0] == 2'd3)}} & {buffer, ~buffer};
    end

    // ------------------------------------------------------------------------
    // Scrambler and CRC
    // ------------------------------------------------------------------------

    // One scrambler and one CRC serve both directions, because a phase moves
    // data one way only.
    wire        scramble_step = word_load | data_word;
    wire        crc_step      = (write_cycle & ~count[9]) | read_staged;
    wire [15:0] seed          = row[15:0] ^ {sector, 12'h5A5};

    always @(posedge clk) begin
        if (!reset_n | abort)
            read_staged <= 1'b0;
        else
            read_staged <= accept & is_data_out;
    end

    nfc_scrambler u_scrambler (
        .clk       (clk),
        .seed_load (launch),
        .seed      (seed),
        .advance   (scramble_step),
        .key       (key)
    );

    nfc_crc32 u_crc (
        .clk    (clk),
        .init   (launch),
        .update (crc_step),
        .data   (bus_word),
        .crc    (crc)
    );

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    reg  [7:0]  status_byte;
    reg         crc_error;

    // A rejected descriptor runs no bus cycle and reports status 01h with the
    // CRC error bit set, so the core still sees one result per descriptor.
    always @(posedge clk) begin
        if (take)
            status_byte <= next_valid ? 8'h00 : 8'h01;
        else if (accept & is_status)
            status_byte <= dq_in[7:0];
    end

    // The CRC runs over the two received CRC words as well, which leaves the
    // fixed residue DEBB20E3h in the register when the sector is intact.
    always @(posedge clk) begin
        if (take)
            crc_error <= ~next_valid;
        else if (finish & is_data_out)
            crc_error <= (crc != CRC_RESIDUE);
    end

    always @(posedge clk) begin
        if (!reset_n | abort)
            result_pending <= 1'b0;
        else if (finish)
            result_pending <= 1'b1;
        else if (result_push)
            result_pending <= 1'b0;
    end

    assign result_push = result_pending & ~result_full & ~abort;
    assign result_data = {crc_error, status_byte, die, kind};

    // ------------------------------------------------------------------------
    // PHY registers
    // ------------------------------------------------------------------------

    reg  [15:0]         dq_out_q;
    reg                 dq_oe_q;
    reg                 cle_q;
    reg                 ale_q;
    reg                 we_q;
    reg                 re_q;
    reg  [NUM_DIES-1:0] ce_n_q;
    reg                 wp_n_q;
    reg  [7:0]          address_byte;

    // Column s * 1028 has equal low and high bytes (4s) for every s below 16.
    // Command phases always address column 0.
    wire [7:0] column_byte = is_cmd_addr ? 8'h00 : {2'b00, sector, 2'b00};

    always @(*) begin
        case (count[2:0])
            3'd0,
            3'd1:    address_byte = column_byte;
            3'd2:    address_byte = row[7:0];
            3'd3:    address_byte = row[15:8];
            default: address_byte = {6'd0, row[17:16]};
        endcase
    end

    wire [7:0]  command_byte = second_command ? command2 : command1;
    wire [15:0] crc_half     = count[0] ? ~crc[31:16] : ~crc[15:0];
    wire [15:0] write_word   = count[9] ? crc_half : bus_word;

    wire [15:0] dq_next = command_cycle ? {8'h00, command_byte} :
                          address_cycle ? {8'h00, address_byte} :
                          write_cycle   ? write_word            :
                                          16'h0000;

    wire [NUM_DIES-1:0] die_decode = DIE0_SELECT << die;
    wire                drive      = command_cycle | address_cycle | write_cycle;

    always @(posedge clk) begin
        if (!reset_n) begin
            dq_out_q <= 16'h0000;
            dq_oe_q  <= 1'b0;
            cle_q    <= 1'b0;
            ale_q    <= 1'b0;
            we_q     <= 1'b0;
            re_q     <= 1'b0;
            ce_n_q   <= {NUM_DIES{1'b1}};
        end else begin
            dq_out_q <= dq_next;
            dq_oe_q  <= drive;
            cle_q    <= command_cycle;
            ale_q    <= address_cycle;
            we_q     <= drive;
            re_q     <= read_cycle;
            ce_n_q   <= ~(die_decode & {NUM_DIES{select}});
        end
    end

    // Write protect follows its input through a reset, and only the gate holds
    // it low. phy_rate describes the running clock and is not gated.
    always @(posedge clk) begin
        wp_n_q <= ~write_protect;
    end

    // Reset gate
    assign phy_dq_out = dq_out_q & {16{reset_n}};
    assign phy_dq_oe  = dq_oe_q & reset_n;
    assign phy_cle    = cle_q & reset_n;
    assign phy_ale    = ale_q & reset_n;
    assign phy_we     = we_q & reset_n;
    assign phy_re     = re_q & reset_n;
    assign phy_ce_n   = ce_n_q | {NUM_DIES{~reset_n}};
    assign phy_wp_n   = wp_n_q & reset_n;
    assign phy_rate   = rate_slow;

endmodule
