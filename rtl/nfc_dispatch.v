// ============================================================================
// nfc_dispatch.v : scatter list to die queues in submission order
// ============================================================================

module nfc_dispatch #(
    parameter NUM_DIES = 16
) (
    input  wire                clk,
    input  wire                reset_n,

    input  wire                vec_valid,
    input  wire [3:0]          vec_slot,
    input  wire [1:0]          vec_opcode,
    input  wire [6:0]          vec_pages,
    output wire [31:0]         slot_opcode,

    output wire                rd_valid,
    output wire [3:0]          rd_slot,
    output wire [5:0]          rd_page,
    input  wire                rd_data_valid,
    input  wire [21:0]         rd_data,

    output wire                push_valid,
    output wire [3:0]          push_die,
    output wire [27:0]         push_entry,
    input  wire                push_ready,
    input  wire [NUM_DIES-1:0] room,
    input  wire [NUM_DIES-1:0] entry_taken,

    output wire                invalid_valid,
    output wire [3:0]          invalid_slot,
    output wire [5:0]          invalid_page,
    output wire [3:0]          invalid_die,
    input  wire                invalid_taken
);

    // Every die keeps a resume position {sequence, page}: all of its pages
    // before that position have been pushed. Pushes for one die happen in
    // scan order, so a page is still pending exactly when it lies at or
    // after its die's resume position. Class NUM_DIES holds invalid pages.
    localparam CLASSES = NUM_DIES + 1;

    // ------------------------------------------------------------------------
    // Order list, indexed by vector sequence number
    // ------------------------------------------------------------------------
    reg  [4:0]  head_sequence;
    reg  [4:0]  tail_sequence;
    reg  [3:0]  list_slot      [0:15];
    reg  [5:0]  list_last_page [0:15];
    reg  [15:0] list_bad;
    reg  [15:0] list_clean;
    reg  [1:0]  opcode_table   [0:15];

    wire        list_empty;
    wire        head_pop;
    wire        unused_count;

    // A count of 64 wraps to a last page of 63
    assign unused_count = vec_pages[6];

    assign list_empty = (head_sequence == tail_sequence);
    assign head_pop   = ~list_empty & list_clean[head_sequence[3:0]];

    always @(posedge clk) begin
        if (!reset_n) begin
            head_sequence <= 5'd0;
            tail_sequence <= 5'd0;
        end else begin
            if (vec_valid)
                tail_sequence <= tail_sequence + 5'd1;
            if (head_pop)
                head_sequence <= head_sequence + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (vec_valid) begin
            list_slot[tail_sequence[3:0]]      <= vec_slot;
            list_last_page[tail_sequence[3:0]] <= vec_pages[5:0] - 6'd1;
            list_bad[tail_sequence[3:0]]       <= (vec_opcode == 2'd3);
            opcode_table[vec_slot]             <= vec_opcode;
        end
    end

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : opcode_out
            assign slot_opcode[2*s +: 2] = opcode_table[s];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------
    reg         scan_active;
    reg  [4:0]  scan_sequence;
    reg  [5:0]  scan_page;
    reg         rescan;
    reg         read_1;
    reg         read_2;
    reg         read_3;
    reg         decide_1;
    reg         decide_2;

    wire        pipe_busy;
    wire        pass_start;
    wire        scan_end;
    wire        scan_skip;
    wire        scan_read;
    wire        scan_last;
    wire        rescan_set;

    assign pipe_busy  = read_1 | read_2 | read_3 | decide_1 | decide_2;
    assign pass_start = ~scan_active & rescan & ~list_empty & ~pipe_busy;
    assign scan_end   = scan_active & (scan_sequence == tail_sequence);
    assign scan_skip  = scan_active & ~scan_end & list_clean[scan_sequence[3:0]];
    assign scan_read  = scan_active & ~scan_end & ~list_clean[scan_sequence[3:0]];
    assign scan_last  = (scan_page == list_last_page[scan_sequence[3:0]]);

    always @(posedge clk) begin
        if (!reset_n) begin
            scan_active <= 1'b0;
            rescan      <= 1'b0;
        end else begin
            if (pass_start)
                scan_active <= 1'b1;
            else if (scan_end)
                scan_active <= 1'b0;
            if (rescan_set)
                rescan <= 1'b1;
            else if (pass_start)
                rescan <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pass_start) begin
            scan_sequence <= head_sequence;
            scan_page     <= 6'd0;
        end else if (scan_skip | (scan_read & scan_last)) begin
            scan_sequence <= scan_sequence + 5'd1;
            scan_page     <= 6'd0;
        end else if (scan_read) begin
            scan_page     <= scan_page + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Scatter read and its return
    // ------------------------------------------------------------------------
    reg  [3:0]  read_slot_1;
    reg  [5:0]  read_page_1;
    reg  [4:0]  read_sequence_1;
    reg         read_last_1;
    reg         read_bad_1;
    reg  [3:0]  read_slot_2;
    reg  [5:0]  read_page_2;
    reg  [4:0]  read_sequence_2;
    reg         read_last_2;
    reg         read_bad_2;
    reg  [3:0]  read_slot_3;
    reg  [5:0]  read_page_3;
    reg  [4:0]  read_sequence_3;
    reg         read_last_3;
    reg         read_bad_3;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            read_3 <= 1'b0;
        end else begin
            read_1 <= scan_read;
            read_2 <= read_1;
            read_3 <= read_2;
        end
    end

    always @(posedge clk) begin
        read_slot_1     <= list_slot[scan_sequence[3:0]];
        read_page_1     <= scan_page;
        read_sequence_1 <= scan_sequence;
        read_last_1     <= scan_last;
        read_bad_1      <= list_bad[scan_sequence[3:0]];

        read_slot_2     <= read_slot_1;
        read_page_2     <= read_page_1;
        read_sequence_2 <= read_sequence_1;
        read_last_2     <= read_last_1;
        read_bad_2      <= read_bad_1;

        read_slot_3     <= read_slot_2;
        read_page_3     <= read_page_2;
        read_sequence_3 <= read_sequence_2;
        read_last_3     <= read_last_2;
        read_bad_3      <= read_bad_2;
    end

    assign rd_valid = read_1 & reset_n;
    assign rd_slot  = read_slot_1;
    assign rd_page  = read_page_1;

    // ------------------------------------------------------------------------
    // Decision stage 1: entry registered, die decoded
    // ------------------------------------------------------------------------
    reg  [3:0]          entry_slot_1;
    reg  [5:0]          entry_page_1;
    reg  [4:0]          entry_sequence_1;
    reg                 entry_last_1;
    reg  [3:0]          entry_die_1;
    reg  [17:0]         entry_row_1;
    reg  [CLASSES-1:0]  entry_class_1;

    wire                entry_invalid;
    wire [CLASSES-1:0]  entry_class;

    localparam integer DIE_LAST = NUM_DIES - 1;

    generate
        if (NUM_DIES < 16) begin : die_limit
            assign entry_invalid = read_bad_3 | (rd_data[21:18] > DIE_LAST[3:0]);
        end else begin : all_dies
            assign entry_invalid = read_bad_3;
        end
    endgenerate

    generate
        for (s = 0; s < NUM_DIES; s = s + 1) begin : class_decode
            assign entry_class[s] = ~entry_invalid & (rd_data[21:18] == s);
        end
    endgenerate

    assign entry_class[NUM_DIES] = entry_invalid;

    always @(posedge clk) begin
        if (!reset_n)
            decide_1 <= 1'b0;
        else
            decide_1 <= rd_data_valid & read_3;
    end

    always @(posedge clk) begin
        entry_slot_1     <= read_slot_3;
        entry_page_1     <= read_page_3;
        entry_sequence_1 <= read_sequence_3;
        entry_last_1     <= read_last_3;
        entry_die_1      <= rd_data[21:18];
        entry_row_1      <= rd_data[17:0];
        entry_class_1    <= entry_class;
    end

    // ------------------------------------------------------------------------
    // Decision stage 2: pending test against the resume position
    // ------------------------------------------------------------------------
    reg  [4:0]          resume_sequence [0:CLASSES-1];
    reg  [6:0]          resume_page     [0:CLASSES-1];
    wire [4:0]          lookup_sequence;
    wire [6:0]          lookup_page;
    wire [4:0]          sequence_distance;
    wire                entry_pending;

    wire [12*CLASSES-1:0] resume_flat;

    genvar k;
    generate
        for (s = 0; s < CLASSES; s = s + 1) begin : resume_word
            assign resume_flat[12*s +: 12] = {resume_sequence[s], resume_page[s]};
        end

        for (k = 0; k < 12; k = k + 1) begin : lookup_bit
            wire [CLASSES-1:0] column;
            for (s = 0; s < CLASSES; s = s + 1) begin : class_bit
                assign column[s] = resume_flat[12*s + k];
            end
            if (k < 7) begin : page_bit
                assign lookup_page[k] = |(column & entry_class_1);
            end else begin : sequence_bit
                assign lookup_sequence[k-7] = |(column & entry_class_1);
            end
        end
    endgenerate

    // Live positions span at most 16 vectors, so the sign of a 5-bit
    // sequence difference orders them.
    assign sequence_distance = entry_sequence_1 - lookup_sequence;
    assign entry_pending     = (sequence_distance == 5'd0) ? ({1'b0, entry_page_1} >= lookup_page)
                                                           : ~sequence_distance[4];

    reg  [3:0]          entry_slot_2;
    reg  [5:0]          entry_page_2;
    reg  [4:0]          entry_sequence_2;
    reg                 entry_last_2;
    reg  [3:0]          entry_die_2;
    reg  [17:0]         entry_row_2;
    reg  [CLASSES-1:0]  entry_class_2;
    reg                 entry_pending_2;

    always @(posedge clk) begin
        if (!reset_n)
            decide_2 <= 1'b0;
        else
            decide_2 <= decide_1;
    end

    always @(posedge clk) begin
        entry_slot_2     <= entry_slot_1;
        entry_page_2     <= entry_page_1;
        entry_sequence_2 <= entry_sequence_1;
        entry_last_2     <= entry_last_1;
        entry_die_2      <= entry_die_1;
        entry_row_2      <= entry_row_1;
        entry_class_2    <= entry_class_1;
        entry_pending_2  <= entry_pending;
    end

    // ------------------------------------------------------------------------
    // Decision stage 3: push, report invalid or block
    // ------------------------------------------------------------------------
    reg  [CLASSES-1:0]  blocked;
    reg                 invalid_full;
    reg  [3:0]          invalid_slot_q;
    reg  [5:0]          invalid_page_q;
    reg  [3:0]          invalid_die_q;
    reg                 left_behind;

    wire                class_blocked;
    wire                class_room;
    wire                is_invalid;
    wire                act;
    wire                do_push;
    wire                do_invalid;
    wire                dispatched;
    wire                block;
    wire                leave;
    wire [CLASSES-1:0]  block_class;
    wire                invalid_free;

    assign is_invalid    = entry_class_2[NUM_DIES];
    assign invalid_free  = ~invalid_full | invalid_taken;
    assign class_blocked = |(entry_class_2 & blocked);
    assign class_room    = |(entry_class_2[NUM_DIES-1:0] & room);

    assign act           = decide_2 & entry_pending_2 & ~class_blocked;
    assign do_push       = act & ~is_invalid & class_room & push_ready;
    assign do_invalid    = act & is_invalid & invalid_free;
    assign dispatched    = do_push | do_invalid;
    assign block         = act & ~dispatched;
    assign leave         = decide_2 & entry_pending_2 & ~dispatched;
    assign block_class   = entry_class_2 & {CLASSES{block}};

    // A queue that gets room while its die is blocked, a refused push or a
    // busy invalid register all ask for one more pass.
    assign rescan_set    = vec_valid
                         | |(entry_taken & (blocked[NUM_DIES-1:0] | block_class[NUM_DIES-1:0]))
                         | (block & (is_invalid | class_room));

    always @(posedge clk) begin
        if (!reset_n)
            blocked <= {CLASSES{1'b0}};
        else if (pass_start)
            blocked <= {CLASSES{1'b0}};
        else
            blocked <= blocked | block_class;
    end

    // Resume positions move past each dispatched page, and off a vector
    // that leaves the order list.
    always @(posedge clk) begin : resume_update
        integer c;
        for (c = 0; c < CLASSES; c = c + 1) begin
            if (!reset_n) begin
                resume_sequence[c] <= 5'd0;
                resume_page[c]     <= 7'd0;
            end else if (dispatched & entry_class_2[c]) begin
                resume_sequence[c] <= entry_sequence_2;
                resume_page[c]     <= {1'b0, entry_page_2} + 7'd1;
            end else if (head_pop & resume_sequence[c] == head_sequence) begin
                resume_sequence[c] <= head_sequence + 5'd1;
                resume_page[c]     <= 7'd0;
            end
        end
    end

    // A vector is clean once a pass has left none of its pages behind
    always @(posedge clk) begin
        if (!reset_n)
            left_behind <= 1'b0;
        else if (decide_2)
            left_behind <= ~entry_last_2 & (left_behind | leave);
    end

    always @(posedge clk) begin
        if (vec_valid)
            list_clean[tail_sequence[3:0]] <= 1'b0;
        if (decide_2 & entry_last_2)
            list_clean[entry_sequence_2[3:0]] <= ~(left_behind | leave);
    end

    // Invalid page record
    always @(posedge clk) begin
        if (!reset_n)
            invalid_full <= 1'b0;
        else if (do_invalid)
            invalid_full <= 1'b1;
        else if (invalid_taken)
            invalid_full <= 1'b0;
    end

    always @(posedge clk) begin
        if (do_invalid) begin
            invalid_slot_q <= entry_slot_2;
            invalid_page_q <= entry_page_2;
            invalid_die_q  <= entry_die_2;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign push_valid    = do_push;
    assign push_die      = entry_die_2;
    assign push_entry    = {entry_slot_2, entry_page_2, entry_row_2};

    assign invalid_valid = invalid_full;
    assign invalid_slot  = invalid_slot_q;
    assign invalid_page  = invalid_page_q;
    assign invalid_die   = invalid_die_q;

endmodule
