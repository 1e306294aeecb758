# ============================================================================
# tree_repair.tcl : setup and hold repair on the built tree
# ============================================================================

source flow/load.tcl

set mode $::env(TIMING_MODE)
read_db $::env(STAGE_IN)

# The port budgets count from the registers' mean clock arrival once the
# tree is built, so the SDC is read with that flag set.
set ::clock_tree_built 1
read_timing_mode $mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slack over both corners
proc report_slack {title} {
    puts [format "%-28s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $title \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack "$mode before repair"

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------
# Routing costs a few picoseconds against the placement estimate, and hold
# in a block read flat at the top comes out a few worse than alone, so both
# repairs keep a margin.
repair_timing -setup -setup_margin 5 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75

detailed_placement
estimate_parasitics -placement
report_slack "$mode after repair"

write_db $::env(STAGE_OUT)
