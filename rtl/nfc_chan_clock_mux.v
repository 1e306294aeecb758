// ============================================================================
// nfc_chan_clock_mux.v : glitch-free fast/slow channel clock mux
// ============================================================================

module nfc_chan_clock_mux (
    input  wire clk_phy_fast,
    input  wire clk_phy_slow,
    input  wire clk_scan,
    input  wire scan_mode,
    input  wire chip_reset_n,
    input  wire clk_core,
    input  wire rate_load,
    input  wire rate_value,
    output wire rate_request,
    output wire clk_chan,
    output wire fast_enable,
    output wire slow_enable
);

    // ------------------------------------------------------------------------
    // Rate request
    // ------------------------------------------------------------------------
    // The request must hold until the enables show the new branch alone on,
    // because a change during a switch can let both branches turn on
    // together. It therefore lives here, on the core clock, cleared only by
    // the chip reset: a core reset alone stops new loads but never moves it.
    reg request_q;

    always @(posedge clk_core or negedge chip_reset_n) begin
        if (!chip_reset_n)
            request_q <= 1'b0;
        else if (rate_load)
            request_q <= rate_value;
    end

    assign rate_request = request_q;

    // ------------------------------------------------------------------------
    // Branch enables
    // ------------------------------------------------------------------------
    reg fast_stage1_q;
    reg fast_stage2_q;
    reg slow_stage1_q;
    reg slow_stage2_q;

    // Release of chip_reset_n is not synchronized. At release the second
    // stages see their reset value on D, so only the first stages can go
    // metastable, and they settle before they are sampled again.

    // Fast side, falling edge
    always @(negedge clk_phy_fast or negedge chip_reset_n) begin
        if (!chip_reset_n) begin
            fast_stage1_q <= 1'b0;
            fast_stage2_q <= 1'b0;
        end else begin
            fast_stage1_q <= !rate_request && !slow_stage2_q;
            fast_stage2_q <= fast_stage1_q;
        end
    end

    // Slow side, falling edge
    always @(negedge clk_phy_slow or negedge chip_reset_n) begin
        if (!chip_reset_n) begin
            slow_stage1_q <= 1'b0;
            slow_stage2_q <= 1'b0;
        end else begin
            slow_stage1_q <= rate_request && !fast_stage2_q;
            slow_stage2_q <= slow_stage1_q;
        end
    end

    assign fast_enable = fast_stage2_q;
    assign slow_enable = slow_stage2_q;

    // ------------------------------------------------------------------------
    // Clock path
    // ------------------------------------------------------------------------

    wire fast_branch;
    wire slow_branch;
    wire branch_clock;

    // Branch gates
    AND2x2_ASAP7_75t_R u_fast_gate (
        .A (clk_phy_fast),
        .B (fast_stage2_q),
        .Y (fast_branch)
    );

    AND2x2_ASAP7_75t_R u_slow_gate (
        .A (clk_phy_slow),
        .B (slow_stage2_q),
        .Y (slow_branch)
    );

    // Branch merge
    OR2x2_ASAP7_75t_R u_branch_or (
        .A (fast_branch),
        .B (slow_branch),
        .Y (branch_clock)
    );

    // Scan selection
    nfc_clock_mux2 u_scan_mux (
        .clock_a   (branch_clock),
        .clock_b   (clk_scan),
        .select    (scan_mode),
        .clock_out (clk_chan)
    );

endmodule
