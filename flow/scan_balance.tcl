# ============================================================================
# scan_balance.tcl : scan clock legs balanced against the core tree
# ============================================================================
# In scan shift, clk_scan enters all three scan muxes at the clock corner and
# is one clock domain. The core tree is the deepest (it crosses the block to
# 7,100 registers), so without help the scan clock reached the channel and
# register registers 120 to 150 ps before the core's at SS (run r03). Delay
# cells on the clk_scan legs into the channel and register muxes, beside
# the muxes, make up the difference. Only the scan legs change: the
# functional clocks do not pass these cells.
#
# Each leg is sized from the measured arrivals: one delay cell at a time is
# added to the leg while that narrows the spread of scan clock arrivals over
# all three trees. Arrivals are the late rising arrivals at SS with
# placement parasitics, as the tree stage sees them.

source flow/load.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_timing_mode scan_shift 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set max_cells    40
set skew_limit   80.0

# ----------------------------------------------------------------------------
# Register clock pins of each domain
# ----------------------------------------------------------------------------
set sinks [dict create core {} chan {} reg {}]
foreach pin [all_registers -clock [get_clocks clk_scan] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set inst [sta::sta_to_db_inst $cell]
    set domain [clock_domain [$inst findITerm [get_property $pin lib_pin_name]]]
    if {![dict exists $sinks $domain]} {
        error "[get_full_name $pin]: scan clock pin outside the three trees"
    }
    dict lappend sinks $domain $pin
}
dict for {domain pins} $sinks {
    if {![llength $pins]} { error "no $domain register on the scan clock" }
}

# Earliest and latest arrival of each domain, in ps
proc arrivals {} {
    global sinks
    set result [dict create]
    dict for {domain pins} $sinks {
        set low  ""
        set high ""
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} { error "no arrival at [get_full_name $pin]" }
            if {$low eq "" || $arrival < $low} { set low $arrival }
            if {$high eq "" || $arrival > $high} { set high $arrival }
        }
        dict set result $domain [list $low $high]
    }
    return $result
}

proc spread {} {
    set low ""
    set high ""
    dict for {domain range} [arrivals] {
        lassign $range domain_low domain_high
        if {$low eq "" || $domain_low < $low} { set low $domain_low }
        if {$high eq "" || $domain_high > $high} { set high $domain_high }
    }
    return [expr {$high - $low}]
}

proc report_arrivals {title} {
    dict for {domain range} [arrivals] {
        puts [format "%-8s %-5s scan clock arrivals %6.1f to %6.1f ps" $title $domain {*}$range]
    }
    puts [format "%-8s spread %.1f ps" $title [spread]]
}
report_arrivals before

# ----------------------------------------------------------------------------
# Delay cells on a leg
# ----------------------------------------------------------------------------
# Adds one cell between the clk_scan port net and the mux's B1 pin (or
# between the last cell of the leg and the pin), at the mux.
proc add_delay_cell {domain index} {
    global block delay_master
    set mux [$block findInst [expr {$domain eq "chan" ? "u_clocks.u_chan_mux.u_scan_mux.u_ao22" : "u_clocks.u_${domain}_mux.u_ao22"}]]
    if {$mux eq "NULL"} { error "no scan mux for $domain" }
    set pin [$mux findITerm B1]
    set upstream [$pin getNet]
    set name "${domain}_scan_delay_$index"
    set cell [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    $pin disconnect
    [$cell findITerm A] connect $upstream
    [$cell findITerm Y] connect $net
    $pin connect $net
    lassign [$mux getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc remove_delay_cell {domain cell} {
    global block
    set upstream [[$cell findITerm A] getNet]
    set net [[$cell findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $cell} continue
        $iterm disconnect
        $iterm connect $upstream
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}

# Each leg alone: cells are added while the spread of the core's and that
# leg's arrivals together narrows. A leg's cells move only its own tree.
proc pair_spread {domain} {
    set ranges [arrivals]
    lassign [dict get $ranges core] core_low core_high
    lassign [dict get $ranges $domain] low high
    return [expr {max($core_high, $high) - min($core_low, $low)}]
}

set added [dict create chan 0 reg 0]
foreach leg {chan reg} {
    set best [pair_spread $leg]
    while {[dict get $added $leg] < $max_cells} {
        set cell [add_delay_cell $leg [dict get $added $leg]]
        estimate_parasitics -placement
        set now [pair_spread $leg]
        if {$now >= $best} {
            # This cell overshoots: the leg stays as it was.
            remove_delay_cell $leg $cell
            estimate_parasitics -placement
            break
        }
        set best $now
        dict incr added $leg
    }
    if {[dict get $added $leg] == $max_cells} {
        error "scan leg $leg: still short of the core tree after $max_cells delay cells"
    }
    if {[dict get $added $leg] == 0 && $best > $skew_limit} {
        error [format "scan leg %s: no delay cell narrows its %.1f ps spread with the core tree" $leg $best]
    }
}
dict for {domain count} $added {
    puts "scan leg $domain: $count delay cells ([$delay_master getName])"
}

detailed_placement
estimate_parasitics -placement
report_arrivals after
check_placement -verbose
if {[spread] > $skew_limit} {
    error [format "scan clock spread %.1f ps after balancing, over the %.0f ps limit" [spread] $skew_limit]
}

write_db $::env(STAGE_OUT)
