# ============================================================================
# scan_shift.sdc : scan shift, clk_scan at every clock mux
# ============================================================================

set timing_mode scan_shift
set constraints [file dirname [info script]]

source [file join $constraints clocks.tcl]

# Scan shift selects clk_scan at every mux. scan_en stays free because a
# clock gate with its test enable held at 1 passes no edge in OpenSTA.
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints ports.tcl]
source [file join $constraints crossings.tcl]
