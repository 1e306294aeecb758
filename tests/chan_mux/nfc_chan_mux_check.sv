// ============================================================================
// nfc_chan_mux_check.sv : channel clock mux phases at the PHY clock periods
// ============================================================================

// One model step is 62.5 ps, so the fast PHY clock has 10 steps high and 10
// low, the slow one 24 and 24, and the core clock 8 and 8. Each clock starts
// at any point of its period, and the steps are fine enough to give every
// order of the three clocks' edges, coincident edges included.
module nfc_chan_mux_check;

    localparam FAST_HALF = 10;
    localparam SLOW_HALF = 24;
    localparam CORE_HALF = 8;
    localparam MIN_PHASE = 10;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    reg [4:0] fast_count;
    reg [5:0] slow_count;
    reg [3:0] core_count;

    always @($global_clock) begin
        fast_count <= (fast_count == 2 * FAST_HALF - 1) ? 5'd0 : fast_count + 5'd1;
        slow_count <= (slow_count == 2 * SLOW_HALF - 1) ? 6'd0 : slow_count + 6'd1;
        core_count <= (core_count == 2 * CORE_HALF - 1) ? 4'd0 : core_count + 4'd1;
    end

    always @* begin
        assume (fast_count < 2 * FAST_HALF);
        assume (slow_count < 2 * SLOW_HALF);
        assume (core_count < 2 * CORE_HALF);
    end

    wire clk_phy_fast = fast_count < FAST_HALF;
    wire clk_phy_slow = slow_count < SLOW_HALF;
    wire clk_core     = core_count < CORE_HALF;

    // ------------------------------------------------------------------------
    // Chip reset
    // ------------------------------------------------------------------------
    // Asserted in the first step only
    reg chip_reset_n = 1'b0;

    always @($global_clock)
        chip_reset_n <= 1'b1;

    // ------------------------------------------------------------------------
    // Rate requests
    // ------------------------------------------------------------------------
    // The scheduler loads a new rate only once the enables, synchronized
    // into the core clock, show the requested branch alone. The model lets
    // it load as soon as the enables themselves show that, which is earlier.
    (* anyseq *) reg rate_load;
    (* anyseq *) reg rate_value;

    wire rate_request;
    wire fast_enable;
    wire slow_enable;
    wire clk_chan;

    wire switch_done = rate_request ? (slow_enable && !fast_enable) : (fast_enable && !slow_enable);

    always @* begin
        if (rate_load && rate_value != rate_request)
            assume (switch_done);
    end

    nfc_chan_clock_mux u_mux (
        .clk_phy_fast (clk_phy_fast),
        .clk_phy_slow (clk_phy_slow),
        .clk_scan     (1'b0),
        .scan_mode    (1'b0),
        .chip_reset_n (chip_reset_n),
        .clk_core     (clk_core),
        .rate_load    (rate_load),
        .rate_value   (rate_value),
        .rate_request (rate_request),
        .clk_chan     (clk_chan),
        .fast_enable  (fast_enable),
        .slow_enable  (slow_enable)
    );

    // ------------------------------------------------------------------------
    // Phase monitor
    // ------------------------------------------------------------------------
    // Steps since the last change of clk_chan, counted from its first edge
    reg       chan_last = 1'b0;
    reg       edge_seen = 1'b0;
    reg [5:0] phase_steps = 6'd0;

    wire chan_edge = clk_chan != chan_last;

    always @($global_clock) begin
        chan_last <= clk_chan;
        if (chan_edge) begin
            edge_seen   <= 1'b1;
            phase_steps <= 6'd1;
        end else if (phase_steps != 6'd63) begin
            phase_steps <= phase_steps + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // A high phase is a whole high phase of one PHY clock, and a low phase
    // is no shorter than half the fast period.
    always @* begin
        assert (!(fast_enable && slow_enable));
        if (edge_seen && chan_edge && chan_last)
            assert (phase_steps == FAST_HALF || phase_steps == SLOW_HALF);
        if (edge_seen && chan_edge && !chan_last)
            assert (phase_steps >= MIN_PHASE);
    end

    // A switch each way, from fast to slow and back
    reg slow_seen = 1'b0;

    always @($global_clock)
        if (rate_request && slow_enable && !fast_enable)
            slow_seen <= 1'b1;

    always @* begin
        cover (rate_request && slow_enable && !fast_enable);
        cover (slow_seen && !rate_request && fast_enable && !slow_enable && chan_edge);
    end

endmodule

// ----------------------------------------------------------------------------
// Kit cells of the clock path, as logic
// ----------------------------------------------------------------------------
module AND2x2_ASAP7_75t_R (input wire A, input wire B, output wire Y);
    assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_R (input wire A, input wire B, output wire Y);
    assign Y = A | B;
endmodule

module INVx2_ASAP7_75t_R (input wire A, output wire Y);
    assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input wire A1, input wire A2, input wire B1, input wire B2, output wire Y);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule
