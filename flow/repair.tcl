# ============================================================================
# repair.tcl : port buffers, electrical and timing repair at SS
# ============================================================================

source flow/load.tcl

set mode $::env(TIMING_MODE)
read_db $::env(STAGE_IN)
read_timing_mode $mode
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and electrical rules
# ----------------------------------------------------------------------------
if {$mode eq "full_rate"} {
    buffer_ports -inputs -outputs
}
repair_design -slew_margin 30 -max_utilization 75

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -max_utilization 75
repair_timing -hold -hold_margin 5 -max_utilization 75

puts "$mode after repair:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(STAGE_OUT)
