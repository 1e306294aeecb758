# ============================================================================
# report_tree.tcl : slack and clock latency of one mode and corner
# ============================================================================

# One corner a session, as at sign-off: with two loaded, a generated clock's
# source latency mixes them.
source flow/load.tcl

set mode   $::env(TIMING_MODE)
set corner [lindex $corners 0]
read_db $::env(PLACED)

# Parasitics from a SPEF written for this corner, else from placement.
set parasitics placement
if {[info exists ::env(SPEF_DIR)]} {
    set parasitics $::env(SPEF_DIR)/downham_nfc_$corner.spef
    read_spef $parasitics
}

set ::clock_tree_built 1
read_timing_mode $mode 0
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
}

puts [format "%-12s %-3s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Clock latency per domain
# ----------------------------------------------------------------------------
# Latency counts from the clock's port, so the channel clock's includes the
# mux from the PHY pin. Clock gates are no registers and are left out.
set latencies [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [[$inst cell] name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        dict lappend latencies $clock [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    }
    $paths finish
}
dict for {clock values} $latencies {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts [format "%-12s %-3s clock %-13s registers %5d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
        $mode $corner $clock [llength $values] $low $high [expr {$high - $low}]]
}

report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 1
report_checks -path_delay min -fields {cap slew fanout} -digits 1
