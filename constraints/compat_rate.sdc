# ============================================================================
# compat_rate.sdc : functional mode, channel on clk_phy_slow
# ============================================================================

set timing_mode compat_rate
set constraints [file dirname [info script]]

source [file join $constraints clocks.tcl]

# Functional mode: scan muxes select the functional clocks and scan enables
# are held off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]
