# ============================================================================
# path_map.tcl : failing setup endpoints by class, one mode at SS
# ============================================================================

source flow/load.tcl

set mode $::env(TIMING_MODE)
read_db $::env(PLACED)

# A routed database is timed on its extracted parasitics with the tree
# propagated, a placed one on placement estimates with ideal clocks.
if {[info exists ::env(SPEF_DIR)]} {
    read_spef $::env(SPEF_DIR)/downham_nfc_SS.spef
    set ::clock_tree_built 1
    read_timing_mode $mode 0
    set_propagated_clock [all_clocks]
} else {
    read_timing_mode $mode 0
    estimate_parasitics -placement
}

# Class of a pin: the port prefix, or the unit instance below the top
proc pin_class {pin} {
    if {[get_property $pin is_port]} {
        regexp {^([a-z]+_[a-z]+)} [get_full_name $pin] prefix
        return "port $prefix"
    }
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)} $name unit]} { return $unit }
    return top
}

# Cells on the data path that are neither buffers nor inverters
proc logic_levels {path_end} {
    set levels 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(BUF|INV|HB)} $cell]} { incr levels }
    }
    return [expr {$levels - 1}]
}

# The totals come first: a later slack query updates the search and frees
# the path ends found below.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
# SLACK_MAX (ps) lists the endpoints that come within that margin as well.
set slack_max 0
if {[info exists ::env(SLACK_MAX)]} { set slack_max $::env(SLACK_MAX) }
set limit 20000
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max]
puts [format "%s: %d endpoints under %s ps at SS (cap %d), worst %.1f ps, tns %.1f ps" $mode [llength $ends] $slack_max $limit $worst $total]

set classes [dict create]
foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set key   "[pin_class $start] -> [pin_class $end]"
    set slack [get_property $path_end slack]
    set levels [logic_levels $path_end]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 1e9 0 "" ""]
    }
    lassign [dict get $classes $key] count worst worst_levels worst_start worst_end
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_levels $levels
        set worst_start [get_full_name $start]
        set worst_end [get_full_name $end]
    }
    dict set classes $key [list $count $worst $worst_levels $worst_start $worst_end]
}

puts [format "%-48s %7s %9s %7s  %s" class count worst levels "worst start / end"]
foreach key [lsort -command {apply {{a b} {
        upvar classes classes
        expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}
    }}} [dict keys $classes]] {
    lassign [dict get $classes $key] count worst levels start end
    puts [format "%-48s %7d %9.1f %7d  %s / %s" $key $count $worst $levels $start $end]
}
