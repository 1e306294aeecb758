# ============================================================================
# crossings.tcl : crossing bounds of the 1 GHz grade
# ============================================================================

# Every clock source is asynchronous to the others. A crossing is bounded by
# the shorter of its two periods, measured without clock latency, so that
# Gray pointer bits and handshake levels arrive within one cycle of each
# other. Hold is not checked across a crossing because the receiving
# synchronizer, not the clock relation, decides the capture edge.
proc bound_crossing {launch capture limit} {
    set_max_delay $limit -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Ready/busy has no input delay and enters only the per-die synchronizers on
# the core clock, so one core period bounds the wire to the first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports phy_rb_n*]

# The domain resets are asynchronous in every mode and reach only the reset
# synchronizers and the clear of the channel mux select synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_*]

if {$timing_mode eq "scan_shift"} {
    # Scan shift: clk_scan drives every register behind the muxes, and the
    # channel mux select synchronizers stay on the PHY clocks.

    # Rate request from a scanned core register into the branch synchronizers.
    bound_crossing clk_scan     clk_phy_fast 1250
    bound_crossing clk_scan     clk_phy_slow 3000

    # Branch enables back into the core acknowledge synchronizers.
    bound_crossing clk_phy_fast clk_scan     1250
    bound_crossing clk_phy_slow clk_scan     3000

    # Each branch synchronizes the enable of the other.
    bound_crossing clk_phy_fast clk_phy_slow 1250
    bound_crossing clk_phy_slow clk_phy_fast 1250
    return
}

# ----------------------------------------------------------------------------
# clk_core and clk_chan: descriptor, result and data FIFOs
# ----------------------------------------------------------------------------
# Gray pointers, FIFO words read behind them and the unit reset handshake.
bound_crossing clk_core     clk_chan     1000
bound_crossing clk_chan     clk_core     1000

# ----------------------------------------------------------------------------
# clk_reg and clk_core: register handshake and settings copy
# ----------------------------------------------------------------------------
# Four-phase request and acknowledge levels with the bundle held behind them.
bound_crossing clk_reg      clk_core     1000
bound_crossing clk_core     clk_reg      1000

# ----------------------------------------------------------------------------
# Channel mux select
# ----------------------------------------------------------------------------
# Rate request from the core into the falling-edge branch synchronizers.
bound_crossing clk_core     clk_phy_fast 1000
bound_crossing clk_core     clk_phy_slow 1000

# Branch enables back into the core acknowledge synchronizers.
bound_crossing clk_phy_fast clk_core     1000
bound_crossing clk_phy_slow clk_core     1000

# Each branch synchronizes the enable of the other.
bound_crossing clk_phy_fast clk_phy_slow 1250
bound_crossing clk_phy_slow clk_phy_fast 1250

# Slow branch enable into the channel rate synchronizer behind phy_rate.
bound_crossing clk_phy_slow clk_chan     1250
