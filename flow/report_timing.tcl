# ============================================================================
# report_timing.tcl : slack of one mode at SS on a placed database
# ============================================================================

source flow/load.tcl

set mode $::env(TIMING_MODE)
read_db $::env(PLACED)
read_timing_mode $mode 0
estimate_parasitics -placement

puts [format "%-12s setup wns %9.1f ps  tns %12.1f ps  hold wns %8.1f ps  tns %10.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -format end -group_path_count 3
