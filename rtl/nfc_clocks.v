// ============================================================================
// nfc_clocks.v : clock muxes and reset synchronizers
// ============================================================================

module nfc_clocks (
    input  wire clk_core,
    input  wire clk_phy_fast,
    input  wire clk_phy_slow,
    input  wire clk_reg,
    input  wire clk_scan,
    input  wire rst_core_n,
    input  wire rst_chan_n,
    input  wire rst_reg_n,
    input  wire scan_mode,
    input  wire rate_load,
    input  wire rate_value,
    output wire rate_request,
    output wire clk_core_tree,
    output wire clk_reg_tree,
    output wire clk_chan_tree,
    output wire core_reset_n,
    output wire chan_reset_n,
    output wire reg_reset_n,
    output wire fast_enable,
    output wire slow_enable
);

    // ------------------------------------------------------------------------
    // Clock muxes
    // ------------------------------------------------------------------------

    wire chip_reset_n;

    // The rate select synchronizers reset only when all three domain resets
    // are low, so a reset of one domain alone never changes the channel rate.
    assign chip_reset_n = rst_core_n | rst_chan_n | rst_reg_n;

    nfc_clock_mux2 u_core_mux (
        .clock_a   (clk_core),
        .clock_b   (clk_scan),
        .select    (scan_mode),
        .clock_out (clk_core_tree)
    );

    nfc_clock_mux2 u_reg_mux (
        .clock_a   (clk_reg),
        .clock_b   (clk_scan),
        .select    (scan_mode),
        .clock_out (clk_reg_tree)
    );

    nfc_chan_clock_mux u_chan_mux (
        .clk_phy_fast (clk_phy_fast),
        .clk_phy_slow (clk_phy_slow),
        .clk_scan     (clk_scan),
        .scan_mode    (scan_mode),
        .chip_reset_n (chip_reset_n),
        .clk_core     (clk_core_tree),
        .rate_load    (rate_load),
        .rate_value   (rate_value),
        .rate_request (rate_request),
        .clk_chan     (clk_chan_tree),
        .fast_enable  (fast_enable),
        .slow_enable  (slow_enable)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    nfc_reset_sync u_core_reset (
        .clock      (clk_core_tree),
        .scan_mode  (scan_mode),
        .reset_in_n (rst_core_n),
        .reset_n    (core_reset_n)
    );

    nfc_reset_sync u_chan_reset (
        .clock      (clk_chan_tree),
        .scan_mode  (scan_mode),
        .reset_in_n (rst_chan_n),
        .reset_n    (chan_reset_n)
    );

    nfc_reset_sync u_reg_reset (
        .clock      (clk_reg_tree),
        .scan_mode  (scan_mode),
        .reset_in_n (rst_reg_n),
        .reset_n    (reg_reset_n)
    );

endmodule
