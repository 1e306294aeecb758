// ============================================================================
// nfc_die_queue.v : per-die operation queues in four SRAM banks
// ============================================================================

module nfc_die_queue #(
    parameter NUM_DIES = 16
) (
    input  wire                   clk,
    input  wire                   reset_n,

    input  wire                   push_valid,
    input  wire [3:0]             push_die,
    input  wire [27:0]            push_entry,
    output wire                   push_ready,
    output wire [NUM_DIES-1:0]    room,
    output wire [NUM_DIES-1:0]    entry_taken,

    input  wire [31:0]            slot_opcode,

    input  wire [NUM_DIES-1:0]    head_pop,
    output wire [NUM_DIES-1:0]    head_valid,
    output wire [28*NUM_DIES-1:0] head_entry,
    output wire [2*NUM_DIES-1:0]  head_opcode
);

    // Entry: [27:24] slot, [23:18] page, [17:0] row address.
    // Bank = die[1:0], bank row = {die[3:2], entry}.

    localparam integer DIE_BITS = $clog2(NUM_DIES);

    // ------------------------------------------------------------------------
    // Per-die pointers and counts
    // ------------------------------------------------------------------------
    reg  [4:0]          count         [0:NUM_DIES-1];
    reg  [3:0]          write_pointer [0:NUM_DIES-1];
    reg  [3:0]          read_pointer  [0:NUM_DIES-1];
    reg  [NUM_DIES-1:0] in_flight;
    reg  [NUM_DIES-1:0] head_full;
    reg  [27:0]         head_word     [0:NUM_DIES-1];
    reg  [1:0]          head_op       [0:NUM_DIES-1];

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------
    reg         write_valid;
    reg  [3:0]  write_die;
    reg  [5:0]  write_address;
    reg  [27:0] write_data;

    // Refill reads, by bank
    reg  [3:0]  read_valid;
    reg  [5:0]  read_address [0:3];
    reg  [3:0]  return_valid_1;
    reg  [3:0]  return_valid_2;
    reg  [1:0]  return_row_1 [0:3];
    reg  [1:0]  return_row_2 [0:3];

    wire        write_blocked;
    wire        push_accept;
    wire [3:0]  write_now;

    // A push that meets a head refill on its bank waits one cycle, and the
    // bank then takes no refill in the next cycle, so it never waits twice.
    assign write_blocked = write_valid & read_valid[write_die[1:0]];
    assign push_ready    = ~write_blocked;
    assign push_accept   = push_valid & push_ready;

    always @(posedge clk) begin
        if (!reset_n)
            write_valid <= 1'b0;
        else if (push_accept)
            write_valid <= 1'b1;
        else if (!write_blocked)
            write_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (push_accept) begin
            write_die     <= push_die;
            write_address <= {push_die[3:2], write_pointer[push_die[DIE_BITS-1:0]]};
            write_data    <= push_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Refill choice
    // ------------------------------------------------------------------------
    // A die needs a refill once its head is empty and an entry of its own
    // has been written. Each bank refills its lowest such die.
    wire [NUM_DIES-1:0] need;
    wire [NUM_DIES-1:0] select;
    wire [NUM_DIES-1:0] load;
    wire [NUM_DIES-1:0] push_here;
    wire [3:0]          bank_take;
    wire [1:0]          bank_row      [0:3];
    wire [15:0]         bank_pointers [0:3];

    genvar g;
    genvar r;
    generate
        for (g = 0; g < NUM_DIES; g = g + 1) begin : die_decode
            localparam integer INDEX = g;
            localparam integer BANK  = g % 4;
            localparam integer ROW   = g / 4;

            wire own_write = write_valid & (write_die == INDEX[3:0]);

            assign need[g]      = ~head_full[g] & ~in_flight[g]
                                & (count[g] > 5'd1 | (count[g] == 5'd1 & ~own_write));
            assign select[g]    = bank_take[BANK] & (bank_row[BANK] == ROW[1:0]);
            assign load[g]      = return_valid_2[BANK] & (return_row_2[BANK] == ROW[1:0]);
            assign push_here[g] = push_accept & (push_die == INDEX[3:0]);
        end

        for (g = 0; g < 4; g = g + 1) begin : bank_decode
            localparam integer BANK = g;

            wire [3:0] row_need;

            for (r = 0; r < 4; r = r + 1) begin : row_of_bank
                if (r * 4 + g < NUM_DIES) begin : present
                    assign row_need[r]               = need[r * 4 + g];
                    assign bank_pointers[g][4*r +: 4] = read_pointer[r * 4 + g];
                end else begin : absent
                    assign row_need[r]               = 1'b0;
                    assign bank_pointers[g][4*r +: 4] = 4'd0;
                end
            end

            assign bank_take[g] = (|row_need) & ~(write_blocked & write_die[1:0] == BANK[1:0]);
            assign bank_row[g]  = row_need[0] ? 2'd0 :
                                  row_need[1] ? 2'd1 :
                                  row_need[2] ? 2'd2 : 2'd3;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            read_valid <= 4'd0;
        else
            read_valid <= bank_take;
    end

    always @(posedge clk) begin : read_setup
        integer bank;
        for (bank = 0; bank < 4; bank = bank + 1)
            read_address[bank] <= {bank_row[bank], bank_pointers[bank][4*bank_row[bank] +: 4]};
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    wire [27:0] bank_data [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : queue_bank
            assign write_now[b] = write_valid & (write_die[1:0] == b) & ~read_valid[b];

            nfc_sram_64x28 u_bank (
                .clock        (clk),
                .chip_enable  (read_valid[b] | write_now[b]),
                .write_enable (write_now[b]),
                .address      (read_valid[b] ? read_address[b] : write_address),
                .write_data   (write_data),
                .read_data    (bank_data[b])
            );
        end
    endgenerate

    // Two-cycle read return
    always @(posedge clk) begin
        if (!reset_n) begin
            return_valid_1 <= 4'd0;
            return_valid_2 <= 4'd0;
        end else begin
            return_valid_1 <= read_valid;
            return_valid_2 <= return_valid_1;
        end
    end

    always @(posedge clk) begin : return_rows
        integer bank;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            return_row_1[bank] <= read_address[bank][5:4];
            return_row_2[bank] <= return_row_1[bank];
        end
    end

    // ------------------------------------------------------------------------
    // Counts, pointers and heads
    // ------------------------------------------------------------------------
    always @(posedge clk) begin : die_counts
        integer d;
        for (d = 0; d < NUM_DIES; d = d + 1) begin
            if (!reset_n) begin
                count[d]         <= 5'd0;
                write_pointer[d] <= 4'd0;
                read_pointer[d]  <= 4'd0;
                in_flight[d]     <= 1'b0;
                head_full[d]     <= 1'b0;
            end else begin
                count[d] <= count[d] + {4'd0, push_here[d]} - {4'd0, select[d]};
                if (push_here[d])
                    write_pointer[d] <= write_pointer[d] + 4'd1;
                if (select[d])
                    read_pointer[d] <= read_pointer[d] + 4'd1;
                if (select[d])
                    in_flight[d] <= 1'b1;
                else if (load[d])
                    in_flight[d] <= 1'b0;
                if (load[d])
                    head_full[d] <= 1'b1;
                else if (head_pop[d])
                    head_full[d] <= 1'b0;
            end
        end
    end

    // The opcode is looked up once per refill, from the slot of the entry
    always @(posedge clk) begin : head_load
        integer d;
        for (d = 0; d < NUM_DIES; d = d + 1) begin
            if (load[d]) begin
                head_word[d] <= bank_data[d % 4];
                head_op[d] <= slot_opcode[2 * bank_data[d % 4][27:24] +: 2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    genvar e;
    generate
        for (e = 0; e < NUM_DIES; e = e + 1) begin : die_out
            assign room[e]                = (count[e] != 5'd16);
            assign head_entry[28*e +: 28] = head_word[e];
            assign head_opcode[2*e +: 2]  = head_op[e];
        end
    endgenerate

    assign head_valid  = head_full;
    assign entry_taken = select;

endmodule
