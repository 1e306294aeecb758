// ============================================================================
// nfc_die_sched.v : die scheduler of the channel
// ============================================================================

module nfc_die_sched #(
    parameter NUM_DIES = 16
) (
    input  wire                clk,
    input  wire                reset_n,

    input  wire                settings_valid,
    input  wire [3:0]          settings_sectors_minus_one,
    input  wire [15:0]         settings_die_rate,
    input  wire [15:0]         settings_t_wb,
    input  wire [23:0]         settings_busy_timeout,
    input  wire [7:0]          settings_bus_wait,
    input  wire                settings_write_protect,
    input  wire                settings_loaded,
    output wire                write_protect,

    input  wire                vec_valid,
    input  wire [3:0]          vec_slot,
    input  wire [1:0]          vec_opcode,
    input  wire [6:0]          vec_pages,

    output wire                rd_valid,
    output wire [3:0]          rd_slot,
    output wire [5:0]          rd_page,
    input  wire                rd_data_valid,
    input  wire [21:0]         rd_data,

    output wire                desc_push,
    output wire [63:0]         desc_data,
    input  wire                desc_full,
    input  wire                desc_unit_reset_busy,

    output wire                result_pop,
    input  wire                result_empty,
    input  wire [15:0]         result_data,
    input  wire                result_unit_reset_busy,

    input  wire                rate_request,
    output wire                rate_load,
    output wire                rate_value,
    input  wire                fast_enable,
    input  wire                slow_enable,

    input  wire [NUM_DIES-1:0] phy_rb_n,

    output wire                fill_valid,
    output wire                fill_buffer,
    output wire [13:0]         fill_tag,
    input  wire                fill_busy,
    input  wire                fill_done_valid,
    input  wire                fill_done_buffer,

    output wire                drain_valid,
    output wire                drain_buffer,
    output wire [13:0]         drain_tag,
    output wire [3:0]          drain_die,
    output wire                drain_crc_err,
    output wire                drain_first,
    output wire                drain_last,
    input  wire                drain_done_valid,
    input  wire                drain_done_buffer,

    output wire                status_a_valid,
    input  wire                status_a_ready,
    output wire [3:0]          status_a_slot,
    output wire [5:0]          status_a_page,
    output wire [3:0]          status_a_die,
    output wire [7:0]          status_a_byte
);

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    // Held with no reset, so a core reset alone keeps them until the
    // register block copies them again.
    reg  [3:0]          sectors_minus_one;
    reg  [NUM_DIES-1:0] die_rate;
    reg  [13:0]         guard_period;
    reg  [19:0]         timeout_period;
    reg  [7:0]          bus_wait;
    reg                 write_protect_q;

    always @(posedge clk) begin
        if (settings_valid) begin
            sectors_minus_one <= settings_sectors_minus_one;
            die_rate          <= settings_die_rate[NUM_DIES-1:0];
            guard_period      <= settings_t_wb[15:2];
            timeout_period    <= settings_busy_timeout[23:4];
            bus_wait          <= settings_bus_wait;
            write_protect_q   <= settings_write_protect;
        end
    end

    // The tick periods drop the low bits, which the extra tick covers
    wire unused_settings;

    assign unused_settings = &{1'b0, settings_t_wb[1:0], settings_busy_timeout[3:0]};

    // The settings have no reset, so they survive a core reset alone. Write
    // protect is forced on until the first copy after reset has landed, which
    // keeps the pin known and safe from power-on. It leaves from a flop
    // because the channel synchronizes it.
    reg write_protect_out_q;

    always @(posedge clk) begin
        write_protect_out_q <= write_protect_q | ~settings_loaded;
    end

    assign write_protect = write_protect_out_q;

    generate
        if (NUM_DIES < 16) begin : spare_rates
            wire unused_rates;

            assign unused_rates = &{1'b0, settings_die_rate[15:NUM_DIES]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Guard and timeout ticks
    // ------------------------------------------------------------------------
    // One tick every period + 1 cycles. A load restarts both counters so
    // that they hold known values from the first settings copy on. The
    // ticks are registered before they fan out to the engines.
    reg  [13:0] guard_count;
    reg  [19:0] timeout_count;
    reg         guard_tick;
    reg         timeout_tick;
    wire        guard_wrap;
    wire        timeout_wrap;

    assign guard_wrap   = (guard_count == 14'd0);
    assign timeout_wrap = (timeout_count == 20'd0);

    always @(posedge clk) begin
        if (settings_valid) begin
            guard_count   <= settings_t_wb[15:2];
            timeout_count <= settings_busy_timeout[23:4];
        end else begin
            guard_count   <= guard_wrap ? guard_period : guard_count - 14'd1;
            timeout_count <= timeout_wrap ? timeout_period : timeout_count - 20'd1;
        end
    end

    always @(posedge clk) begin
        guard_tick   <= guard_wrap & ~settings_valid;
        timeout_tick <= timeout_wrap & ~settings_valid;
    end

    // ------------------------------------------------------------------------
    // Ready/busy and mux acknowledge synchronizers
    // ------------------------------------------------------------------------
    wire [NUM_DIES-1:0] die_ready;
    wire                fast_enable_synced;
    wire                slow_enable_synced;

    genvar d;
    generate
        for (d = 0; d < NUM_DIES; d = d + 1) begin : ready_busy
            nfc_sync u_sync (
                .clock    (clk),
                .data_in  (phy_rb_n[d]),
                .data_out (die_ready[d])
            );
        end
    endgenerate

    nfc_sync u_fast_sync (
        .clock    (clk),
        .data_in  (fast_enable),
        .data_out (fast_enable_synced)
    );

    nfc_sync u_slow_sync (
        .clock    (clk),
        .data_in  (slow_enable),
        .data_out (slow_enable_synced)
    );

    // ------------------------------------------------------------------------
    // Dispatcher and queues
    // ------------------------------------------------------------------------
    wire [31:0]            slot_opcode;
    wire                   push_valid;
    wire [3:0]             push_die;
    wire [27:0]            push_entry;
    wire                   push_ready;
    wire [NUM_DIES-1:0]    room;
    wire [NUM_DIES-1:0]    entry_taken;
    wire                   invalid_valid;
    wire [3:0]             invalid_slot;
    wire [5:0]             invalid_page;
    wire [3:0]             invalid_die;
    wire                   invalid_taken;

    wire [NUM_DIES-1:0]    head_pop;
    wire [NUM_DIES-1:0]    head_valid;
    wire [28*NUM_DIES-1:0] head_entry;
    wire [2*NUM_DIES-1:0]  head_opcode;

    nfc_dispatch #(.NUM_DIES(NUM_DIES)) u_dispatch (
        .clk           (clk),
        .reset_n       (reset_n),
        .vec_valid     (vec_valid),
        .vec_slot      (vec_slot),
        .vec_opcode    (vec_opcode),
        .vec_pages     (vec_pages),
        .slot_opcode   (slot_opcode),
        .rd_valid      (rd_valid),
        .rd_slot       (rd_slot),
        .rd_page       (rd_page),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .push_valid    (push_valid),
        .push_die      (push_die),
        .push_entry    (push_entry),
        .push_ready    (push_ready),
        .room          (room),
        .entry_taken   (entry_taken),
        .invalid_valid (invalid_valid),
        .invalid_slot  (invalid_slot),
        .invalid_page  (invalid_page),
        .invalid_die   (invalid_die),
        .invalid_taken (invalid_taken)
    );

    nfc_die_queue #(.NUM_DIES(NUM_DIES)) u_queue (
        .clk         (clk),
        .reset_n     (reset_n),
        .push_valid  (push_valid),
        .push_die    (push_die),
        .push_entry  (push_entry),
        .push_ready  (push_ready),
        .room        (room),
        .entry_taken (entry_taken),
        .slot_opcode (slot_opcode),
        .head_pop    (head_pop),
        .head_valid  (head_valid),
        .head_entry  (head_entry),
        .head_opcode (head_opcode)
    );

    // ------------------------------------------------------------------------
    // Die engines
    // ------------------------------------------------------------------------
    wire [NUM_DIES-1:0]   phase_request;
    wire [3*NUM_DIES-1:0] phase_kind;
    wire [4*NUM_DIES-1:0] phase_sector;
    wire [NUM_DIES-1:0]   phase_last;
    wire [NUM_DIES-1:0]   phase_grant;
    wire [NUM_DIES-1:0]   data_in_ready;
    wire [NUM_DIES-1:0]   data_in_buffer;
    wire [NUM_DIES-1:0]   result_select;
    wire                  result_fail;
    wire                  channel_reset;
    wire [NUM_DIES-1:0]   fill_request;
    wire [4*NUM_DIES-1:0] fill_sector;
    wire [NUM_DIES-1:0]   fill_grant;
    wire [NUM_DIES-1:0]   buffer_release;
    wire [NUM_DIES-1:0]   status_request;
    wire [8*NUM_DIES-1:0] status_byte;
    wire [NUM_DIES-1:0]   status_grant;

    generate
        for (d = 0; d < NUM_DIES; d = d + 1) begin : engine
            nfc_die_engine u_engine (
                .clk               (clk),
                .reset_n           (reset_n),
                .open              (settings_loaded),
                .sectors_minus_one (sectors_minus_one),
                .guard_tick        (guard_tick),
                .timeout_tick      (timeout_tick),
                .die_ready         (die_ready[d]),
                .head_valid        (head_valid[d]),
                .head_opcode       (head_opcode[2*d +: 2]),
                .head_pop          (head_pop[d]),
                .phase_request     (phase_request[d]),
                .phase_kind        (phase_kind[3*d +: 3]),
                .phase_sector      (phase_sector[4*d +: 4]),
                .phase_last        (phase_last[d]),
                .phase_grant       (phase_grant[d]),
                .data_in_ready     (data_in_ready[d]),
                .result_valid      (result_select[d]),
                .result_fail       (result_fail),
                .channel_reset     (channel_reset),
                .fill_request      (fill_request[d]),
                .fill_sector       (fill_sector[4*d +: 4]),
                .fill_grant        (fill_grant[d]),
                .buffer_release    (buffer_release[d]),
                .status_request    (status_request[d]),
                .status_byte       (status_byte[8*d +: 8]),
                .status_grant      (status_grant[d])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Phase issue and buffers
    // ------------------------------------------------------------------------
    wire        read_free;
    wire        read_next;
    wire        grant_valid;
    wire [3:0]  grant_die;
    wire [2:0]  grant_kind;
    wire [13:0] grant_tag;
    wire        grant_last;
    wire        grant_buffer;
    wire        result_valid;
    wire [3:0]  result_die;
    wire [2:0]  result_kind;
    wire        result_crc;

    nfc_phase_issue #(.NUM_DIES(NUM_DIES)) u_issue (
        .clk                (clk),
        .reset_n            (reset_n),
        .open               (settings_loaded),
        .phase_request      (phase_request),
        .phase_kind         (phase_kind),
        .phase_sector       (phase_sector),
        .phase_last         (phase_last),
        .phase_grant        (phase_grant),
        .head_entry         (head_entry),
        .head_opcode        (head_opcode),
        .die_rate           (die_rate),
        .bus_wait           (bus_wait),
        .read_free          (read_free),
        .read_next          (read_next),
        .data_in_buffer     (data_in_buffer),
        .grant_valid        (grant_valid),
        .grant_die          (grant_die),
        .grant_kind         (grant_kind),
        .grant_tag          (grant_tag),
        .grant_last         (grant_last),
        .grant_buffer       (grant_buffer),
        .desc_push          (desc_push),
        .desc_data          (desc_data),
        .desc_full          (desc_full),
        .desc_reset_busy    (desc_unit_reset_busy),
        .result_pop         (result_pop),
        .result_empty       (result_empty),
        .result_data        (result_data),
        .result_reset_busy  (result_unit_reset_busy),
        .result_valid       (result_valid),
        .result_select      (result_select),
        .result_die         (result_die),
        .result_kind        (result_kind),
        .result_fail        (result_fail),
        .result_crc         (result_crc),
        .channel_reset      (channel_reset),
        .rate_request       (rate_request),
        .rate_load          (rate_load),
        .rate_value         (rate_value),
        .fast_enable_synced (fast_enable_synced),
        .slow_enable_synced (slow_enable_synced)
    );

    nfc_buffer_track #(.NUM_DIES(NUM_DIES)) u_buffers (
        .clk               (clk),
        .reset_n           (reset_n),
        .fill_request      (fill_request),
        .fill_sector       (fill_sector),
        .head_entry        (head_entry),
        .buffer_release    (buffer_release),
        .fill_grant        (fill_grant),
        .fill_valid        (fill_valid),
        .fill_buffer       (fill_buffer),
        .fill_tag          (fill_tag),
        .fill_busy         (fill_busy),
        .fill_done_valid   (fill_done_valid),
        .fill_done_buffer  (fill_done_buffer),
        .drain_valid       (drain_valid),
        .drain_buffer      (drain_buffer),
        .drain_tag         (drain_tag),
        .drain_die         (drain_die),
        .drain_crc_err     (drain_crc_err),
        .drain_first       (drain_first),
        .drain_last        (drain_last),
        .drain_done_valid  (drain_done_valid),
        .drain_done_buffer (drain_done_buffer),
        .data_in_ready     (data_in_ready),
        .data_in_buffer    (data_in_buffer),
        .read_free         (read_free),
        .read_next         (read_next),
        .grant_valid       (grant_valid),
        .grant_die         (grant_die),
        .grant_kind        (grant_kind),
        .grant_tag         (grant_tag),
        .grant_last        (grant_last),
        .grant_buffer      (grant_buffer),
        .result_valid      (result_valid),
        .result_die        (result_die),
        .result_kind       (result_kind),
        .result_crc        (result_crc),
        .channel_reset     (channel_reset)
    );

    // ------------------------------------------------------------------------
    // Page status to the completion
    // ------------------------------------------------------------------------
    // Lowest die first, invalid pages last. Each source holds one record
    // until taken, so no source waits longer than one record per die.
    localparam SOURCES = NUM_DIES + 1;

    wire [SOURCES-1:0]    status_want;
    wire [SOURCES-1:0]    status_first;
    wire [22*SOURCES-1:0] status_word;
    wire [21:0]           status_pick;
    reg                   status_full;
    reg  [21:0]           status_record;
    wire                  status_load;

    assign status_want = {invalid_valid, status_request};
    assign status_load = ~status_full | status_a_ready;

    // Record: {slot, page, die, status byte}
    genvar s;
    genvar k;
    generate
        for (s = 0; s < NUM_DIES; s = s + 1) begin : die_record
            localparam integer DIE = s;

            assign status_word[22*s +: 22] = {head_entry[28*s+18 +: 10], DIE[3:0], status_byte[8*s +: 8]};
        end

        for (s = 0; s < SOURCES; s = s + 1) begin : first_source
            if (s == 0) begin : lowest
                assign status_first[s] = status_want[s];
            end else begin : higher
                assign status_first[s] = status_want[s] & ~|status_want[s-1:0];
            end
        end

        for (k = 0; k < 22; k = k + 1) begin : pick_bit
            wire [SOURCES-1:0] column;
            for (s = 0; s < SOURCES; s = s + 1) begin : source
                assign column[s] = status_word[22*s + k];
            end
            assign status_pick[k] = |(column & status_first);
        end
    endgenerate

    assign status_word[22*NUM_DIES +: 22] = {invalid_slot, invalid_page, invalid_die, 8'hC1};

    always @(posedge clk) begin
        if (!reset_n)
            status_full <= 1'b0;
        else if (status_load)
            status_full <= |status_want;
    end

    always @(posedge clk) begin
        if (status_load)
            status_record <= status_pick;
    end

    assign status_grant  = status_first[NUM_DIES-1:0] & {NUM_DIES{status_load}};
    assign invalid_taken = status_first[NUM_DIES] & status_load;

    assign status_a_valid = status_full & reset_n;
    assign status_a_slot  = status_record[21:18];
    assign status_a_page  = status_record[17:12];
    assign status_a_die   = status_record[11:8];
    assign status_a_byte  = status_record[7:0];

endmodule
