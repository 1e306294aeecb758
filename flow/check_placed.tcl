# ============================================================================
# check_placed.tcl : constraints, macros and supplies after global placement
# ============================================================================

source flow/load.tcl

read_db $::env(PLACED)
set block [ord::get_db_block]

set failures 0
proc report {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# ============================================================================
# Constraints of one mode
# ============================================================================
# With TIMING_MODE set, the sign-off SDC of that mode is read alone. Every
# object query in it must find something, so the queries are wrapped while
# it is read and each empty answer is recorded.
if {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set empty_queries {}
    foreach command $queries {
        rename $command sdc_$command
        proc $command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list sdc_COMMAND {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::empty_queries "COMMAND $args"
            }
            return $found
        }]
    }
    read_timing_mode $mode 0
    foreach command $queries {
        rename $command {}
        rename sdc_$command $command
    }
    report [expr {![llength $empty_queries]}] "$mode: [llength $empty_queries] queries match nothing [lrange $empty_queries 0 4]"

    # Ready/busy alone takes a fixed 60 ps transition in place of a driving
    # cell, which the sign-off sdc check does not accept, so it is held here.
    set off_slew {}
    foreach port [get_ports phy_rb_n*] {
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            if {abs([get_property $port $property] - 60.0) > 0.01} { lappend off_slew "[get_full_name $port] $property" }
        }
    }
    report [expr {[llength [get_ports phy_rb_n*]] && ![llength $off_slew]}] "$mode: ready/busy transition 60 ps [lrange $off_slew 0 3]"

    # An endpoint that check_setup lists is taken as bounded only when a
    # set_max_delay from an asynchronous input gives it a slack.
    estimate_parasitics -placement
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set listing [sta::redirect_string_end]
    set unconstrained {}
    foreach line [split $listing \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin slack_max] > 1e29} { lappend unconstrained $name }
    }
    report [expr {![llength $unconstrained]}] "$mode: [llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"

    if {$failures} {
        puts "check_placed: $failures failed"
        exit 1
    }
    puts "check_placed: $mode passed"
    exit 0
}

# ============================================================================
# Macro placement
# ============================================================================
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set b [$inst getBBox]
    set inside [expr {[$b xMin] >= [$core xMin] && [$b yMin] >= [$core yMin] && [$b xMax] <= [$core xMax] && [$b yMax] <= [$core yMax]}]
    set on_grid [expr {[$b xMin] % $grid == 0 && [$b yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
    report [expr {$inside && $on_grid && $fixed}] "[$inst getName] inside $inside, on grid $on_grid, fixed $fixed"
}
set overlaps 0
foreach a $macros {
    set p [$a getBBox]
    foreach b $macros {
        set q [$b getBBox]
        if {$a ne $b && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            incr overlaps
        }
    }
}
report [expr {$overlaps == 0}] "macro overlaps: [expr {$overlaps / 2}]"

# ============================================================================
# Supplies
# ============================================================================
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
report [expr {$loose == 0}] "supply pins on no net: $loose"

# Cells are not on rows before detailed placement, so the grid is checked
# for itself and the macros.
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -floorplanning} message] && $message ne "0"}]
    report $connected "$net grid reaches every macro"
}

if {$failures} {
    puts "check_placed: $failures failed"
    exit 1
}
puts "check_placed: all passed"
