# ============================================================================
# ready_busy.tcl : drive model of every input in one mode
# ============================================================================

set mode     $::env(TIMING_MODE)
set netlist  $::env(NETLIST)
set work     $::env(READY_BUSY_WORK)
set platform $::env(PLATFORM_DIR)
set sdc_dir  [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}

foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
            read_liberty $liberty
        }
    }
}
foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $netlist
link_design downham_nfc
read_sdc $sdc_dir/$mode.sdc

# ============================================================================
# Transition at each ready/busy bit
# ============================================================================
# The slew that the timer computes at the port is the set transition only
# when no driving cell is set, so both are checked.
set ports [get_ports phy_rb_n*]
if {[llength $ports] == 0} { error "$mode: no phy_rb_n port" }

set wrong 0
foreach port $ports {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set slew [sta::time_ui_sta [get_property $port $property]]
        if {abs($slew - 60e-12) > 1e-15} {
            puts [format "%s: %s %s is %.3f ps" $mode [get_full_name $port] $property [expr {$slew * 1e12}]]
            incr wrong
        }
    }
}

# ============================================================================
# Drive model of every input
# ============================================================================
# OpenSTA has no query for the driving cell of a port, so the constraints are
# written back and their environment is read. A line that is not understood
# fails the check rather than being skipped.
write_sdc -no_timestamp $work/$mode.sdc
set written [open $work/$mode.sdc]
set text [string map [list "\\\n" " "] [read $written]]
close $written
if {![regexp -line {^# Environment$} $text]} {
    error "$mode: written constraints have no environment section"
}

# Port bits by direction
set directions {}
foreach port [get_ports *] {
    dict set directions [get_full_name $port] [get_property $port direction]
}
if {![dict size $directions]} { error "$mode: design has no ports" }

# Drive commands by port
set driving_cell [join {
    {^set_driving_cell(?:\s+-(rise|fall))?(?:\s+-(min|max))?(?:\s+-library \S+)?}
    {\s+-lib_cell (\S+)(?:\s+-from_pin \{[^{}]+\})?\s+-pin \{([^{}]+)\}}
    {\s+-input_transition_rise (\S+)\s+-input_transition_fall (\S+)}
    {\s+\[get_ports \{([^{}]+)\}\]$}
} ""]
set other_model {^(set_drive|set_input_transition)(?:\s+-(rise|fall))?(?:\s+-(min|max))?\s+(\S+)\s+\[get_ports \{([^{}]+)\}\]$}

set cells {}
set others {}
set unread {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^([a-z_]+)(\s|$)} $line -> command]} {
        lappend unread $line
        continue
    }
    switch $command {
        set_driving_cell {
            if {![regexp $driving_cell $line -> edge side cell pin rise fall name]
                || ![string is double -strict $rise] || ![string is double -strict $fall]
                || ![dict exists $directions $name]} {
                lappend unread $line
                continue
            }
            set edges [expr {$edge eq "" ? {rise fall} : $edge}]
            set sides [expr {$side eq "" ? {min max} : $side}]
            foreach edge $edges {
                foreach side $sides {
                    dict set cells $name $edge/$side $cell/$pin
                }
            }
        }
        set_drive -
        set_input_transition {
            if {![regexp $other_model $line -> command edge side value name]
                || ![string is double -strict $value] || ![dict exists $directions $name]} {
                lappend unread $line
                continue
            }
            dict lappend others $name $command
        }
    }
}
if {[llength $unread]} {
    foreach line $unread { puts "$mode: unread: $line" }
    error "$mode: [llength $unread] lines of the written constraints could not be read"
}

# Bus bits folded into ranges, for the messages below
proc port_ranges {names} {
    set ranges {}
    set buses {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            lappend ranges $name
        }
    }
    dict for {bus bits} $buses {
        set runs {}
        foreach bit [lsort -integer -decreasing $bits] {
            if {[llength $runs] && $bit == [lindex $runs end 1] - 1} {
                lset runs end 1 $bit
            } else {
                lappend runs [list $bit $bit]
            }
        }
        foreach run $runs {
            lassign $run high low
            lappend ranges [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
        }
    }
    return $ranges
}

# Expected drive model by port
# Clock and reset inputs take the buffer as well.
set buffer BUFx4_ASAP7_75t_R/Y
set ready_busy [lmap port $ports {get_full_name $port}]
set undriven {}
set misdriven {}
set extra {}
set doubled {}
set checked 0
dict for {name direction} $directions {
    set driven [expr {$direction eq "input" && $name ni $ready_busy}]
    set slots [expr {[dict exists $cells $name] ? [dict get $cells $name] : {}}]
    if {$driven} {
        incr checked
        if {[dict size $slots] < 4} {
            lappend undriven $name
        } elseif {[lsort -unique [dict values $slots]] ne $buffer} {
            lappend misdriven "$name ([join [lsort -unique [dict values $slots]] {, }])"
        }
    } elseif {[dict size $slots]} {
        lappend extra $name
    }
    if {[dict exists $others $name]} {
        set models [lsort -unique [dict get $others $name]]
        if {$driven || $name ni $ready_busy || $models ne "set_input_transition"} {
            lappend doubled "$name ([join $models {, }])"
        }
    }
}

if {[llength $undriven]} {
    puts "$mode: no $buffer driving cell on both edges, min and max: [join [port_ranges $undriven]]"
}
if {[llength $misdriven]} {
    puts "$mode: driving cell other than $buffer: [join $misdriven {; }]"
}
if {[llength $extra]} {
    puts "$mode: driving cell where none belongs: [join [port_ranges $extra]]"
}
if {[llength $doubled]} {
    puts "$mode: drive model that does not belong: [join $doubled {; }]"
}
if {$wrong || [llength $undriven] || [llength $misdriven] || [llength $extra] || [llength $doubled]} {
    error "$mode: $wrong ready/busy slews not 60 ps, [llength $undriven] inputs without $buffer,\
        [llength $misdriven] with another cell, [llength $extra] driving cells where none belongs,\
        [llength $doubled] ports with a second drive model"
}
puts "$mode: [dict size $directions] ports, [expr {$checked + [llength $ports]}] inputs checked,\
    $checked at $buffer on both edges, min and max, and [llength $ports] phy_rb_n bits at 60 ps with no driving cell"
