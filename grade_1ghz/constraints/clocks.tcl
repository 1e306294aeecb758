# ============================================================================
# clocks.tcl : clocks of the 1 GHz grade, channel mux and OCV
# ============================================================================

# ----------------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core     -period 1000  [get_ports clk_core]
create_clock -name clk_phy_fast -period 1250  [get_ports clk_phy_fast]
create_clock -name clk_phy_slow -period 3000  [get_ports clk_phy_slow]
create_clock -name clk_reg      -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30.0  [get_clocks clk_core]
set_clock_uncertainty -setup 37.5  [get_clocks clk_phy_fast]
set_clock_uncertainty -setup 90.0  [get_clocks clk_phy_slow]
set_clock_uncertainty -setup 300.0 [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Channel clock
# ----------------------------------------------------------------------------
set channel_mux [get_cells *u_chan_mux*u_scan_mux*u_ao22]
set channel_clock_pin [get_pins -of_objects $channel_mux -filter "direction == output"]

# The branch enable is the gate input whose fan-in starts at a register.
proc branch_enable {gate_pattern} {
    foreach pin [get_pins -of_objects [get_cells $gate_pattern] -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {![get_property $start is_port]} { return $pin }
        }
    }
    error "no register drives an input of $gate_pattern"
}

switch $timing_mode {
    full_rate {
        # The generated clock is combinational so that its latency is not
        # traced through the enable synchronizer behind the AND gate.
        create_generated_clock -name clk_chan -combinational \
            -source [get_ports clk_phy_fast] -master_clock clk_phy_fast $channel_clock_pin
        set_clock_uncertainty -setup 37.5 [get_clocks clk_chan]

        # Full rate stops the slow branch at its gate.
        set_case_analysis 0 [branch_enable *u_chan_mux*u_slow_gate]
    }
    compat_rate {
        # The generated clock is combinational, as at full rate.
        create_generated_clock -name clk_chan -combinational \
            -source [get_ports clk_phy_slow] -master_clock clk_phy_slow $channel_clock_pin
        set_clock_uncertainty -setup 90.0 [get_clocks clk_chan]

        # Compatibility rate stops the fast branch at its gate.
        set_case_analysis 0 [branch_enable *u_chan_mux*u_fast_gate]
    }
    scan_shift {
        create_clock -name clk_scan -period 10000 [get_ports clk_scan]
        set_clock_uncertainty -setup 300.0 [get_clocks clk_scan]
    }
}

set_clock_uncertainty -hold 10.0 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so they take twice the
# standard-cell derate at every corner.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
