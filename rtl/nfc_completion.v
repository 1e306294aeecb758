// ============================================================================
// nfc_completion.v : page status collection and in-order completions
// ============================================================================

module nfc_completion #(
    parameter NUM_DIES = 16
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         vec_valid,
    input  wire [3:0]   vec_slot,
    input  wire [1:0]   vec_opcode,
    input  wire [6:0]   vec_pages,
    input  wire [15:0]  vec_tag,

    input  wire         status_a_valid,
    output wire         status_a_ready,
    input  wire [3:0]   status_a_slot,
    input  wire [5:0]   status_a_page,
    input  wire [3:0]   status_a_die,
    input  wire [7:0]   status_a_byte,

    input  wire         status_b_valid,
    output wire         status_b_ready,
    input  wire [3:0]   status_b_slot,
    input  wire [5:0]   status_b_page,
    input  wire [3:0]   status_b_die,
    input  wire [7:0]   status_b_byte,

    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [95:0]  cpl_data,

    output wire         slot_release_valid,
    output wire [3:0]   slot_release_slot,

    input  wire         release_valid,
    input  wire [3:0]   release_slot,
    output wire [15:0]  slot_held,

    input  wire         status_read_valid,
    input  wire [3:0]   status_read_slot,
    input  wire [5:0]   status_read_page,
    output wire         status_read_done,
    output wire [7:0]   status_read_byte,

    input  wire         stat_read_valid,
    input  wire [3:0]   stat_read_die,
    input  wire         stat_read_select,
    output wire         stat_read_done,
    output wire [31:0]  stat_read_value
);

    // Status byte bits
    localparam FAIL    = 0;
    localparam TIMEOUT = 2;
    localparam ABORT   = 3;
    localparam CRC     = 4;

    localparam [4:0] DIE_LIMIT = NUM_DIES[4:0];

    genvar  slot;
    genvar  lane;
    genvar  die;

    // ------------------------------------------------------------------------
    // Status register
    // ------------------------------------------------------------------------
    reg         record_valid;
    reg  [3:0]  record_slot;
    reg  [5:0]  record_page;
    reg  [3:0]  record_die;
    reg  [7:0]  record_byte;
    reg         prefer_b;
    reg         stat_pending;

    wire        stat_block;
    wire        take_a;
    wire        take_b;

    // A waiting statistic read closes both inputs for one cycle. The counter
    // read port is then free in the next cycle and the read cannot starve.
    assign stat_block     = stat_pending & record_valid;

    assign status_a_ready = reset_n & ~stat_block & (~status_b_valid | ~prefer_b);
    assign status_b_ready = reset_n & ~stat_block & (~status_a_valid |  prefer_b);

    assign take_a         = status_a_valid & status_a_ready;
    assign take_b         = status_b_valid & status_b_ready;

    always @(posedge clk) begin
        if (!reset_n)
            prefer_b <= 1'b0;
        else if (take_a && status_b_valid)
            prefer_b <= 1'b1;
        else if (take_b && status_a_valid)
            prefer_b <= 1'b0;
    end

    always @(posedge clk) begin
        if (!reset_n)
            record_valid <= 1'b0;
        else
            record_valid <= take_a | take_b;
    end

    always @(posedge clk) begin
        if (take_b) begin
            record_slot <= status_b_slot;
            record_page <= status_b_page;
            record_die  <= status_b_die;
            record_byte <= status_b_byte;
        end else begin
            record_slot <= status_a_slot;
            record_page <= status_a_page;
            record_die  <= status_a_die;
            record_byte <= status_a_byte;
        end
    end

    // ------------------------------------------------------------------------
    // Update of the slot state
    // ------------------------------------------------------------------------
    wire [15:0]  slot_init;
    wire [15:0]  record_hit;
    wire [63:0]  fail_bits;

    wire [1023:0] slot_bitmap;
    wire [15:0]   slot_done;
    wire [111:0]  slot_fail_count;
    wire [47:0]   slot_flags;
    wire [31:0]   slot_opcode;
    wire [255:0]  slot_tag;

    assign fail_bits = {63'd0, record_byte[FAIL]} << record_page;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            wire        slot_clock;
            reg  [63:0] bitmap;
            reg  [6:0]  remaining;
            reg         done;
            reg  [6:0]  fail_count;
            reg  [2:0]  flags;
            reg  [1:0]  opcode;
            reg  [15:0] tag;

            assign slot_init[slot]  = vec_valid & (vec_slot == slot);
            assign record_hit[slot] = record_valid & (record_slot == slot);

            nfc_clock_gate u_slot_gate (
                .clock       (clk),
                .enable      (slot_init[slot] | record_hit[slot]),
                .scan_en     (scan_en),
                .gated_clock (slot_clock)
            );

            // flags: 2 abort, 1 timeout, 0 bus CRC
            always @(posedge slot_clock) begin
                if (slot_init[slot]) begin
                    bitmap     <= 64'd0;
                    remaining  <= vec_pages;
                    done       <= 1'b0;
                    fail_count <= 7'd0;
                    flags      <= 3'd0;
                    opcode     <= vec_opcode;
                    tag        <= vec_tag;
                end else begin
                    bitmap     <= bitmap | fail_bits;
                    remaining  <= remaining - 7'd1;
                    done       <= (remaining == 7'd1);
                    fail_count <= fail_count + {6'd0, record_byte[FAIL]};
                    flags      <= flags | {record_byte[ABORT], record_byte[TIMEOUT], record_byte[CRC]};
                end
            end

            assign slot_bitmap[slot*64 +: 64]    = bitmap;
            assign slot_done[slot]               = done;
            assign slot_fail_count[slot*7 +: 7]  = fail_count;
            assign slot_flags[slot*3 +: 3]       = flags;
            assign slot_opcode[slot*2 +: 2]      = opcode;
            assign slot_tag[slot*16 +: 16]       = tag;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Status byte memory
    // ------------------------------------------------------------------------
    wire [63:0] lane_mask;
    wire [63:0] status_word;
    reg  [2:0]  read_lane_1;
    reg  [2:0]  read_lane_2;
    reg         read_valid_1;
    reg         read_valid_2;
    reg         read_done;
    reg  [7:0]  read_byte;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign lane_mask[lane*8 +: 8] = {8{record_page[2:0] == lane}};
        end
    endgenerate

    // Bit 7 (done) is written as 1 whatever the source sent
    nfc_regfile_128x64 u_status_mem (
        .write_clock   (clk),
        .write_enable  (record_valid),
        .write_address ({record_slot, record_page[5:3]}),
        .write_data    ({8{1'b1, record_byte[6:0]}}),
        .write_mask    (lane_mask),
        .read_clock    (clk),
        .read_enable   (status_read_valid),
        .read_address  ({status_read_slot, status_read_page[5:3]}),
        .read_data     (status_word)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            read_done    <= 1'b0;
        end else begin
            read_valid_1 <= status_read_valid;
            read_valid_2 <= read_valid_1;
            read_done    <= read_valid_2;
        end
    end

    always @(posedge clk) begin
        read_lane_1 <= status_read_page[2:0];
        read_lane_2 <= read_lane_1;
        read_byte   <= status_word[read_lane_2*8 +: 8];
    end

    assign status_read_done = read_done;
    assign status_read_byte = read_byte;

    // ------------------------------------------------------------------------
    // Order of vectors
    // ------------------------------------------------------------------------
    reg  [3:0]  order_slot [0:15];
    reg  [4:0]  order_count;
    reg  [15:0] head_select;
    wire [3:0]  head;
    wire        head_done;
    wire        load;
    reg         out_valid;
    reg         release_pending;

    // The head is kept one-hot as well. A 16-way mux of the done flags in
    // front of the load enable would leave too little of the cycle for its
    // fanout.
    assign head      = order_slot[0];
    assign head_done = |(head_select & slot_done);

    // A waiting register release holds back the next load. At most one
    // completion handshake can then compete with it for the release port.
    assign load      = head_done & (~out_valid | cpl_ready) & ~release_pending;

    always @(posedge clk) begin
        if (!reset_n)
            order_count <= 5'd0;
        else
            order_count <= order_count + {4'd0, vec_valid} - {4'd0, load};
    end

    always @(posedge clk) begin
        if (!reset_n)
            head_select <= 16'd0;
        else if (load && order_count != 5'd1)
            head_select <= 16'd1 << order_slot[1];
        else if (load)
            head_select <= {15'd0, vec_valid} << vec_slot;
        else if (vec_valid && order_count == 5'd0)
            head_select <= 16'd1 << vec_slot;
    end

    always @(posedge clk) begin : order_shift
        integer position;

        for (position = 0; position < 16; position = position + 1) begin
            if (load) begin
                if (vec_valid && order_count == position[4:0] + 5'd1)
                    order_slot[position] <= vec_slot;
                else if (position < 15)
                    order_slot[position] <= order_slot[position+1];
            end else if (vec_valid && order_count == position[4:0]) begin
                order_slot[position] <= vec_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    reg  [95:0] out_data;
    reg         out_failed;
    wire [6:0]  head_fail_count;
    wire        handshake;

    assign head_fail_count = slot_fail_count[head*7 +: 7];
    assign handshake       = out_valid & cpl_ready;

    always @(posedge clk) begin
        if (!reset_n)
            out_valid <= 1'b0;
        else if (load)
            out_valid <= 1'b1;
        else if (cpl_ready)
            out_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load) begin
            out_data   <= {slot_flags[head*3 +: 3],
                           slot_opcode[head*2 +: 2],
                           head_fail_count,
                           head,
                           slot_tag[head*16 +: 16],
                           slot_bitmap[head*64 +: 64]};
            out_failed <= (head_fail_count != 7'd0);
        end
    end

    assign cpl_valid = out_valid & reset_n;
    assign cpl_data  = out_data;

    // ------------------------------------------------------------------------
    // Slot release and held slots
    // ------------------------------------------------------------------------
    reg  [3:0]  release_pending_slot;
    reg  [15:0] held;
    reg         release_out_valid;
    reg  [3:0]  release_out_slot;
    wire [3:0]  out_slot;
    wire        release_on_handshake;
    wire        release_from_register;

    assign out_slot              = out_data[83:80];
    assign release_on_handshake  = handshake & ~out_failed;
    assign release_from_register = release_pending & ~release_on_handshake;

    always @(posedge clk) begin
        if (!reset_n)
            release_pending <= 1'b0;
        else if (release_valid)
            release_pending <= 1'b1;
        else if (release_from_register)
            release_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (release_valid)
            release_pending_slot <= release_slot;
    end

    // Release of a slot that is not held is dropped
    always @(posedge clk) begin
        if (!reset_n) begin
            held <= 16'd0;
        end else begin
            if (release_from_register)
                held[release_pending_slot] <= 1'b0;
            if (handshake && out_failed)
                held[out_slot] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            release_out_valid <= 1'b0;
        else
            release_out_valid <= release_on_handshake | (release_from_register & held[release_pending_slot]);
    end

    always @(posedge clk) begin
        if (release_on_handshake)
            release_out_slot <= out_slot;
        else
            release_out_slot <= release_pending_slot;
    end

    assign slot_release_valid = release_out_valid;
    assign slot_release_slot  = release_out_slot;
    assign slot_held          = held;

    // ------------------------------------------------------------------------
    // Per-die counters
    // ------------------------------------------------------------------------
    // Counter word per die: [15:0] completed, [31:16] failed, [47:32] bus CRC,
    // [63:48] timeouts
    reg  [3:0]   stat_die;
    reg          stat_select;
    reg  [63:0]  count_word;
    reg  [3:0]   count_step;
    reg  [3:0]   count_die;
    reg          count_write;
    reg          count_read;
    reg  [63:0]  count_next;
    reg  [63:0]  count_stored;

    wire [3:0]   read_die;
    wire         serve_stat;
    wire         bypass;
    wire [NUM_DIES*64-1:0] die_counts;

    assign serve_stat = stat_pending & ~record_valid;
    assign read_die   = record_valid ? record_die : stat_die;
    assign bypass     = count_write & (count_die == read_die);

    always @(posedge clk) begin
        if (!reset_n)
            stat_pending <= 1'b0;
        else if (stat_read_valid)
            stat_pending <= 1'b1;
        else if (serve_stat)
            stat_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (stat_read_valid) begin
            stat_die    <= stat_read_die;
            stat_select <= stat_read_select;
        end
    end

    // Read stage
    always @(*) begin : count_select
        integer entry;

        count_stored = 64'd0;
        for (entry = 0; entry < NUM_DIES; entry = entry + 1)
            if (read_die == entry[3:0])
                count_stored = die_counts[entry*64 +: 64];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            count_write <= 1'b0;
            count_read  <= 1'b0;
        end else begin
            count_write <= record_valid & ({1'b0, record_die} < DIE_LIMIT);
            count_read  <= serve_stat;
        end
    end

    always @(posedge clk) begin
        count_word <= bypass ? count_next : count_stored;
        count_die  <= read_die;
        count_step <= {record_byte[TIMEOUT], record_byte[CRC], record_byte[FAIL], 1'b1};
    end

    // Saturating increment. The die clocks run while reset_n is low and load
    // this zero, which is how the counters are cleared.
    always @(*) begin : count_increment
        integer field;

        for (field = 0; field < 4; field = field + 1) begin
            if (!reset_n)
                count_next[field*16 +: 16] = 16'd0;
            else if (count_step[field] && count_word[field*16 +: 16] != 16'hFFFF)
                count_next[field*16 +: 16] = count_word[field*16 +: 16] + 16'd1;
            else
                count_next[field*16 +: 16] = count_word[field*16 +: 16];
        end
    end

    // Write stage
    generate
        for (die = 0; die < NUM_DIES; die = die + 1) begin : g_die
            wire        die_clock;
            reg  [63:0] counts;

            nfc_clock_gate u_die_gate (
                .clock       (clk),
                .enable      (~reset_n | (count_write & (count_die == die))),
                .scan_en     (scan_en),
                .gated_clock (die_clock)
            );

            always @(posedge die_clock) begin
                counts <= count_next;
            end

            assign die_counts[die*64 +: 64] = counts;
        end
    endgenerate

    // DIE_COUNT_A is the low half of the word, DIE_COUNT_B the high half
    assign stat_read_done  = count_read;
    assign stat_read_value = stat_select ? count_word[63:32] : count_word[31:0];

endmodule
