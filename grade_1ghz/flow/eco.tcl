# ============================================================================
# eco.tcl : released ECO stage, with pin access retries in routing
# ============================================================================

# After hold buffers are legalized beside a flop, the router can stop with
# DRT-1231 on a pin whose access a new neighbour took, on a net that no edit
# touched. Routing is then repeated with that net's wires removed as well,
# three times at most. The released stage runs unchanged around it.
rename detailed_route detailed_route_once

proc detailed_route {args} {
    global flow_dir
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set log $flow_dir/logs/8_eco_route_$::env(TIMING_MODE)_$attempt.log
        if {![catch {tee -file $log [list detailed_route_once {*}$args]} message]} {
            return
        }
        set file [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins]} { error "detailed routing failed: $message" }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "pin $pin without access point not found" }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "eco route: $pin has no access point, its net [[$iterm getNet] getName] is routed again"
        }
    }
    error "detailed routing failed three times"
}

source flow/released/eco.tcl
