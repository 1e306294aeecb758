// ============================================================================
// nfc_unit_reset_check.sv : crossing FIFO start from any power-on state
// ============================================================================

module nfc_unit_reset_check #(
    parameter CHIP_EDGES   = 5,
    parameter CHAN_EDGES   = 6,
    parameter OPEN_EDGES   = 32,
    parameter RESULT       = 0
) (
    input wire core_tick,
    input wire chan_tick,
    input wire core_release,
    input wire chan_release,
    input wire reg_release,
    input wire push,
    input wire pop
);

    // ========================================================================
    // Resets
    // ========================================================================
    // All three resets start low, which is the chip reset. The channel
    // clock is stopped under it. rst_core_n and the register reset (which
    // has no other part here) end it in either order, and rst_chan_n rises
    // CHAN_EDGES channel edges after it at the earliest. Every register of
    // the design starts at any value, so this also covers a later chip
    // reset, whatever state it catches.
    reg       rst_core_n = 1'b0;
    reg       rst_chan_n = 1'b0;
    reg       chip_reset = 1'b1;
    reg [2:0] core_low   = 3'd0;
    reg [2:0] chan_after = 3'd0;

    wire chip_end = chip_reset && core_low >= CHIP_EDGES && (reg_release || core_release);

    always @($global_clock) if (core_tick) begin
        if (core_low != 3'd7)
            core_low <= core_low + 3'd1;
        if (chip_end)
            chip_reset <= 1'b0;
        if (core_release && (!chip_reset || chip_end))
            rst_core_n <= 1'b1;
    end

    always @($global_clock) if (chan_tick) begin
        if (chan_after != 3'd7)
            chan_after <= chan_after + 3'd1;
        if (chan_release && chan_after >= CHAN_EDGES)
            rst_chan_n <= 1'b1;
    end

    // ========================================================================
    // Clocks
    // ========================================================================
    // Core at 1.0 to 1.176 ns, channel at 1.25 ns after the chip reset, or
    // at 3.0 ns once switched. Each step is one edge of either clock or both.
    reg [2:0] core_since_chan = 3'd0;
    reg [1:0] chan_since_core = 2'd0;

    always @($global_clock) begin
        core_since_chan <= chan_tick ? {2'd0, core_tick} : core_since_chan + core_tick;
        chan_since_core <= core_tick ? {1'b0, chan_tick} : chan_since_core + chan_tick;
    end

    always @* begin
        assume (core_tick || chan_tick);
        if (chip_reset)
            assume (!chan_tick);
        else
            assume (core_since_chan <= 3'd4);
        assume (chan_since_core <= 2'd1);
    end

    // ========================================================================
    // Design
    // ========================================================================
    wire core_reset_n;
    wire chan_reset_n;
    wire core_restart;
    wire chan_restart;

    nfc_reset_sync u_core_reset (
        .clock        (core_tick),
        .chip_reset_n (!chip_reset),
        .scan_mode    (1'b0),
        .reset_in_n   (rst_core_n),
        .reset_n      (core_reset_n),
        .restart      (core_restart)
    );

    nfc_reset_sync u_chan_reset (
        .clock        (chan_tick),
        .chip_reset_n (!chip_reset),
        .scan_mode    (1'b0),
        .reset_in_n   (rst_chan_n),
        .reset_n      (chan_reset_n),
        .restart      (chan_restart)
    );

    // The descriptor FIFO (core to channel) or the result FIFO (channel to core)
    wire write_tick    = RESULT ? chan_tick    : core_tick;
    wire read_tick     = RESULT ? core_tick    : chan_tick;
    wire write_reset_n = RESULT ? chan_reset_n : core_reset_n;
    wire read_reset_n  = RESULT ? core_reset_n : chan_reset_n;
    wire write_restart = RESULT ? chan_restart : core_restart;
    wire read_restart  = RESULT ? core_restart : chan_restart;

    wire full;
    wire empty;
    wire write_busy;
    wire read_busy;

    nfc_cdc_fifo #(
        .WIDTH (1),
        .DEPTH (4)
    ) u_fifo (
        .write_clock           (write_tick),
        .write_reset_n         (write_reset_n),
        .write_restart         (write_restart),
        .write_push            (push),
        .write_data            (1'b0),
        .write_full            (full),
        .write_unit_reset_busy (write_busy),
        .write_unit_reset_done (),
        .read_clock            (read_tick),
        .read_reset_n          (read_reset_n),
        .read_restart          (read_restart),
        .read_pop              (pop),
        .read_data             (),
        .read_empty            (empty),
        .read_unit_reset_busy  (read_busy),
        .read_unit_reset_done  ()
    );

    // ========================================================================
    // Checks
    // ========================================================================
    // Pointers, connected by the model script
    wire [2:0] write_binary;
    wire [2:0] read_binary;
    wire [2:0] write_gray_seen;
    wire [2:0] read_gray_seen;

    wire [2:0] write_seen = {write_gray_seen[2],
                             write_gray_seen[2] ^ write_gray_seen[1],
                             write_gray_seen[2] ^ write_gray_seen[1] ^ write_gray_seen[0]};
    wire [2:0] read_seen  = {read_gray_seen[2],
                             read_gray_seen[2] ^ read_gray_seen[1],
                             read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0]};

    // Words in the FIFO, and as each side sees them
    wire [2:0] fill       = write_binary - read_binary;
    wire [2:0] write_view = write_binary - read_seen;
    wire [2:0] read_view  = write_seen - read_binary;

    // A domain counts as started four edges into its reset, once its
    // synchronizer has passed the low input and its logic has cleared.
    // open_edges counts channel edges since both resets ended.
    reg [2:0] core_edges  = 3'd0;
    reg [2:0] chan_edges  = 3'd0;
    reg [5:0] open_edges  = 6'd0;

    wire started = core_edges == 3'd4 && chan_edges == 3'd4;
    wire both_up = rst_core_n && rst_chan_n;

    always @($global_clock) begin
        if (core_tick && core_edges != 3'd4)
            core_edges <= core_edges + 3'd1;
        if (chan_tick && chan_edges != 3'd4)
            chan_edges <= chan_edges + 3'd1;
        if (both_up && chan_tick && open_edges != 6'd63)
            open_edges <= open_edges + 6'd1;
    end

    always @* begin
        if (started) begin
            // An open side never sees a word that was not written, nor room
            // that is not free
            if (!write_busy) begin
                assert (fill <= 3'd4);
                assert (write_view <= 3'd4);
            end
            if (!read_busy) begin
                assert (fill <= 3'd4);
                assert (read_view <= fill);
            end
        end

        // Both sides open within OPEN_EDGES channel edges after both resets
        // ended
        if (open_edges >= OPEN_EDGES)
            assert (!write_busy && !read_busy);
    end

    // Reached within the depth: both sides open with a word in the FIFO
    always @* begin
        cover (started && !write_busy && !read_busy && fill != 3'd0);
    end

endmodule
