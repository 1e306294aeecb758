// ============================================================================
// nfc_codec_port.v : codec streams, data FIFO core side, decode results
// ============================================================================

module nfc_codec_port #(
    parameter NUM_DIES = 16
) (
    input  wire         clk,
    input  wire         reset_n,

    output wire         ldpc_wr_req_valid,
    input  wire         ldpc_wr_req_ready,
    output wire [13:0]  ldpc_wr_req_tag,
    input  wire         ldpc_wr_valid,
    output wire         ldpc_wr_ready,
    input  wire [63:0]  ldpc_wr_data,
    input  wire [13:0]  ldpc_wr_tag,

    output wire         ldpc_rd_valid,
    input  wire         ldpc_rd_ready,
    output wire [63:0]  ldpc_rd_data,
    output wire [13:0]  ldpc_rd_tag,
    output wire         ldpc_rd_last,
    output wire         ldpc_rd_crc_err,

    input  wire         ldpc_res_valid,
    output wire         ldpc_res_ready,
    input  wire         ldpc_res_fail,
    input  wire [13:0]  ldpc_res_tag,

    output wire         ldpc_flush_req,
    input  wire         ldpc_flush_ack,
    output wire         flush_done,

    input  wire         fill_valid,
    input  wire         fill_buffer,
    input  wire [13:0]  fill_tag,
    output wire         fill_busy,
    output wire         fill_done_valid,
    output wire         fill_done_buffer,

    input  wire         drain_valid,
    input  wire         drain_buffer,
    input  wire [13:0]  drain_tag,
    input  wire [3:0]   drain_die,
    input  wire         drain_crc_err,
    input  wire         drain_first,
    input  wire         drain_last,
    output wire         drain_done_valid,
    output wire         drain_done_buffer,

    output wire         status_b_valid,
    input  wire         status_b_ready,
    output wire [3:0]   status_b_slot,
    output wire [5:0]   status_b_page,
    output wire [3:0]   status_b_die,
    output wire [7:0]   status_b_byte,

    output wire         prog0_write_enable,
    output wire [6:0]   prog0_write_address,
    output wire [63:0]  prog0_write_data,
    output wire         prog1_write_enable,
    output wire [6:0]   prog1_write_address,
    output wire [63:0]  prog1_write_data,

    output wire         read0_read_enable,
    output wire [6:0]   read0_read_address,
    input  wire [63:0]  read0_read_data,
    output wire         read1_read_enable,
    output wire [6:0]   read1_read_address,
    input  wire [63:0]  read1_read_data
);

    integer index;

    // ------------------------------------------------------------------------
    // Codec flush
    // ------------------------------------------------------------------------
    localparam FLUSH_WAIT    = 2'd0;
    localparam FLUSH_REQUEST = 2'd1;
    localparam FLUSH_DONE    = 2'd2;

    reg  [1:0] flush_state;
    reg        flush_ack_seen;

    always @(posedge clk) begin
        flush_ack_seen <= ldpc_flush_ack;
    end

    // The request waits for the acknowledge of an earlier flush to fall.
    // Otherwise a reset in the middle of a handshake would take the old
    // acknowledge as its own.
    always @(posedge clk) begin
        if (!reset_n)
            flush_state <= FLUSH_WAIT;
        else if (flush_state == FLUSH_WAIT && !flush_ack_seen)
            flush_state <= FLUSH_REQUEST;
        else if (flush_state == FLUSH_REQUEST && flush_ack_seen)
            flush_state <= FLUSH_DONE;
    end

    assign ldpc_flush_req = reset_n & (flush_state == FLUSH_REQUEST);
    assign flush_done     = (flush_state == FLUSH_DONE);

    // ------------------------------------------------------------------------
    // Program buffer fill
    // ------------------------------------------------------------------------
    reg         fill_active;
    reg         fill_target;
    reg  [13:0] fill_open_tag;
    reg  [6:0]  fill_count;
    reg         request_pending;
    reg         fill_done_pulse;
    reg         word_valid;
    reg  [63:0] word_data;
    reg  [13:0] word_tag;
    wire        word_match;

    assign ldpc_wr_req_valid = reset_n & request_pending;
    assign ldpc_wr_req_tag   = fill_open_tag;
    assign ldpc_wr_ready     = reset_n;

    always @(posedge clk) begin
        if (!reset_n)
            word_valid <= 1'b0;
        else
            word_valid <= ldpc_wr_valid;
    end

    always @(posedge clk) begin
        word_data <= ldpc_wr_data;
        word_tag  <= ldpc_wr_tag;
    end

    // Words of any other tag are taken and dropped
    assign word_match = word_valid & fill_active & (word_tag == fill_open_tag);

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_active     <= 1'b0;
            request_pending <= 1'b0;
            fill_done_pulse <= 1'b0;
        end else begin
            fill_done_pulse <= word_match & (fill_count == 7'd127);
            if (fill_valid && !fill_active) begin
                fill_active     <= 1'b1;
                request_pending <= 1'b1;
            end else begin
                if (word_match && fill_count == 7'd127)
                    fill_active <= 1'b0;
                if (ldpc_wr_req_ready)
                    request_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (fill_valid && !fill_active) begin
            fill_target   <= fill_buffer;
            fill_open_tag <= fill_tag;
            fill_count    <= 7'd0;
        end else if (word_match) begin
            fill_count    <= fill_count + 7'd1;
        end
    end

    assign fill_busy           = fill_active;
    assign fill_done_valid     = fill_done_pulse;
    assign fill_done_buffer    = fill_target;

    assign prog0_write_enable  = word_match & ~fill_target;
    assign prog0_write_address = fill_count;
    assign prog0_write_data    = word_data;
    assign prog1_write_enable  = word_match & fill_target;
    assign prog1_write_address = fill_count;
    assign prog1_write_data    = word_data;

    // ------------------------------------------------------------------------
    // Drain queue
    // ------------------------------------------------------------------------
    // Entry: [21] buffer, [20:7] tag, [6:3] die, [2] crc, [1] first, [0] last
    reg  [21:0] drain_entry [0:1];
    reg  [1:0]  drain_count;
    wire        sector_finish;
    wire [21:0] drain_head;
    wire [21:0] drain_new;

    assign drain_head = drain_entry[0];
    assign drain_new  = {drain_buffer, drain_tag, drain_die, drain_crc_err, drain_first, drain_last};

    always @(posedge clk) begin
        if (!reset_n)
            drain_count <= 2'd0;
        else
            drain_count <= drain_count + {1'b0, drain_valid} - {1'b0, sector_finish};
    end

    always @(posedge clk) begin
        if (sector_finish && drain_valid && drain_count == 2'd1)
            drain_entry[0] <= drain_new;
        else if (sector_finish)
            drain_entry[0] <= drain_entry[1];
        else if (drain_valid && drain_count == 2'd0)
            drain_entry[0] <= drain_new;
    end

    always @(posedge clk) begin
        if (drain_valid && ((drain_count == 2'd1 && !sector_finish) || (drain_count == 2'd2)))
            drain_entry[1] <= drain_new;
    end

    // ------------------------------------------------------------------------
    // Read buffer drain
    // ------------------------------------------------------------------------
    reg         sector_active;
    reg  [7:0]  issue_count;
    reg  [2:0]  outstanding;
    reg         fetch_valid_1;
    reg         fetch_valid_2;
    reg         fetch_last_1;
    reg         fetch_last_2;
    reg         fetch_buffer_1;
    reg         fetch_buffer_2;
    reg         drain_done_pulse;
    reg         drain_done_target;
    wire        result_room;
    wire        sector_start;
    wire        fetch;
    wire        send;

    // Four words in flight keep one word per cycle across the buffer latency
    assign sector_start = ~sector_active & (drain_count != 2'd0) & result_room;
    assign fetch        = sector_active & ~issue_count[7] & (outstanding != 3'd4);

    always @(posedge clk) begin
        if (!reset_n)
            sector_active <= 1'b0;
        else if (sector_start)
            sector_active <= 1'b1;
        else if (sector_finish)
            sector_active <= 1'b0;
    end

    always @(posedge clk) begin
        if (sector_start)
            issue_count <= 8'd0;
        else if (fetch)
            issue_count <= issue_count + 8'd1;
    end

    always @(posedge clk) begin
        if (!reset_n)
            outstanding <= 3'd0;
        else
            outstanding <= outstanding + {2'd0, fetch} - {2'd0, send};
    end

    assign read0_read_enable  = fetch & ~drain_head[21];
    assign read0_read_address = issue_count[6:0];
    assign read1_read_enable  = fetch & drain_head[21];
    assign read1_read_address = issue_count[6:0];

    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_valid_1 <= 1'b0;
            fetch_valid_2 <= 1'b0;
        end else begin
            fetch_valid_1 <= fetch;
            fetch_valid_2 <= fetch_valid_1;
        end
    end

    always @(posedge clk) begin
        fetch_last_1   <= (issue_count[6:0] == 7'd127);
        fetch_last_2   <= fetch_last_1;
        fetch_buffer_1 <= drain_head[21];
        fetch_buffer_2 <= fetch_buffer_1;
    end

    // Output queue
    reg  [64:0] output_entry [0:3];
    reg  [2:0]  output_write;
    reg  [2:0]  output_read;
    wire [64:0] output_head;

    always @(posedge clk) begin
        if (!reset_n) begin
            output_write <= 3'd0;
            output_read  <= 3'd0;
        end else begin
            if (fetch_valid_2)
                output_write <= output_write + 3'd1;
            if (send)
                output_read  <= output_read + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (fetch_valid_2)
            output_entry[output_write[1:0]] <= {fetch_last_2, fetch_buffer_2 ? read1_read_data : read0_read_data};
    end

    assign output_head     = output_entry[output_read[1:0]];

    assign ldpc_rd_valid   = reset_n & (output_write != output_read);
    assign ldpc_rd_data    = output_head[63:0];
    assign ldpc_rd_last    = output_head[64];
    assign ldpc_rd_tag     = drain_head[20:7];
    assign ldpc_rd_crc_err = drain_head[2];

    assign send            = ldpc_rd_valid & ldpc_rd_ready;
    assign sector_finish   = send & output_head[64];

    always @(posedge clk) begin
        if (!reset_n)
            drain_done_pulse <= 1'b0;
        else
            drain_done_pulse <= sector_finish;
    end

    always @(posedge clk) begin
        if (sector_finish)
            drain_done_target <= drain_head[21];
    end

    assign drain_done_valid  = drain_done_pulse;
    assign drain_done_buffer = drain_done_target;

    // ------------------------------------------------------------------------
    // Decode result queue
    // ------------------------------------------------------------------------
    // Entry: [16:13] slot, [12:7] page, [6:3] die, [2] crc, [1] first, [0] last
    reg  [16:0] result_entry [0:15];
    reg  [15:0] result_fail;
    reg  [4:0]  result_tail;
    reg  [4:0]  result_next;
    reg  [4:0]  result_head;
    reg         res_valid;
    reg         res_fail;
    wire        res_take;

    assign ldpc_res_ready = reset_n;

    // Results return in sector order and are matched by position, not by tag
    always @(posedge clk) begin
        if (!reset_n)
            res_valid <= 1'b0;
        else
            res_valid <= ldpc_res_valid;
    end

    always @(posedge clk) begin
        res_fail <= ldpc_res_fail;
    end

    assign result_room = (result_tail[3:0] != result_head[3:0]) | (result_tail[4] == result_head[4]);

    // A result with no sector outstanding is dropped
    assign res_take    = res_valid & (result_next != result_tail);

    always @(posedge clk) begin
        if (!reset_n) begin
            result_tail <= 5'd0;
            result_next <= 5'd0;
        end else begin
            if (sector_start)
                result_tail <= result_tail + 5'd1;
            if (res_take)
                result_next <= result_next + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (sector_start)
            result_entry[result_tail[3:0]] <= {drain_head[20:17], drain_head[16:11], drain_head[6:0]};
    end

    always @(posedge clk) begin
        if (res_take)
            result_fail[result_next[3:0]] <= res_fail;
    end

    // ------------------------------------------------------------------------
    // Page status accumulation
    // ------------------------------------------------------------------------
    reg         page_valid;
    reg  [16:0] page_entry;
    reg         page_fail;
    reg  [1:0]  die_error [0:NUM_DIES-1];
    reg  [1:0]  die_error_read;
    reg         status_valid;
    reg  [3:0]  status_slot;
    reg  [5:0]  status_page;
    reg  [3:0]  status_die;
    reg  [1:0]  status_error;
    wire        page_advance;
    wire        page_load;
    wire [1:0]  page_error;

    assign page_advance = page_valid & (~page_entry[0] | ~status_valid | status_b_ready);
    assign page_load    = (result_head != result_next) & (~page_valid | page_advance);

    always @(posedge clk) begin
        if (!reset_n) begin
            result_head <= 5'd0;
            page_valid  <= 1'b0;
        end else begin
            if (page_load)
                result_head <= result_head + 5'd1;
            if (page_load)
                page_valid  <= 1'b1;
            else if (page_advance)
                page_valid  <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (page_load) begin
            page_entry <= result_entry[result_head[3:0]];
            page_fail  <= result_fail[result_head[3:0]];
        end
    end

    always @(*) begin
        die_error_read = 2'b00;
        for (index = 0; index < NUM_DIES; index = index + 1)
            if (page_entry[6:3] == index[3:0])
                die_error_read = die_error[index];
    end

    // error bits: 1 decode fail, 0 bus CRC
    assign page_error = (page_entry[1] ? 2'b00 : die_error_read) | {page_fail, page_entry[2]};

    always @(posedge clk) begin : error_update
        integer die;

        for (die = 0; die < NUM_DIES; die = die + 1)
            if (page_advance && !page_entry[0] && page_entry[6:3] == die[3:0])
                die_error[die] <= page_error;
    end

    always @(posedge clk) begin
        if (!reset_n)
            status_valid <= 1'b0;
        else if (page_advance && page_entry[0])
            status_valid <= 1'b1;
        else if (status_b_ready)
            status_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (page_advance && page_entry[0]) begin
            status_slot  <= page_entry[16:13];
            status_page  <= page_entry[12:7];
            status_die   <= page_entry[6:3];
            status_error <= page_error;
        end
    end

    assign status_b_valid = status_valid;
    assign status_b_slot  = status_slot;
    assign status_b_page  = status_page;
    assign status_b_die   = status_die;
    assign status_b_byte  = {1'b1, 1'b0, status_error[1], status_error[0], 3'b000, status_error[1]};

endmodule
