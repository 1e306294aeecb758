# ============================================================================
# clock_tree.tcl : skew and insertion per domain, one corner
# ============================================================================

set database   $::env(DATABASE)
set corner     $::env(CORNER)
set mode       $::env(TIMING_MODE)
set platform   $::env(PLATFORM_DIR)
set skew_limit 80.0
if {[info exists ::env(SKEW_LIMIT)]} { set skew_limit $::env(SKEW_LIMIT) }
if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }

# Clock, source port, insertion limit in ps (none where only skew binds).
# In scan shift clk_scan clocks all three trees and is one domain.
set core_limit    350
set channel_limit 380
if {[info exists ::env(INSERTION_LIMIT)]} {
    set core_limit    $::env(INSERTION_LIMIT)
    set channel_limit $::env(INSERTION_LIMIT)
}
set domains [dict create \
    full_rate   [list [list clk_core clk_core $core_limit] [list clk_chan clk_phy_fast $channel_limit] {clk_reg clk_reg none}] \
    compat_rate [list [list clk_chan clk_phy_slow $channel_limit]] \
    scan_shift  [list {clk_scan clk_scan none}]]
if {![dict exists $domains $mode]} { error "no clock domains listed for mode $mode" }

# ============================================================================
# Libraries and design
# ============================================================================
source $platform/liberty_suppressions.tcl

# Releases as the platform's configuration names them. The kit also holds
# a SIMPLE RVT view at FF of a later date.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
        set views [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
        if {[llength $views] != 1} { error "[llength $views] Liberty views for $group $flavour at $corner" }
        read_liberty [lindex $views 0]
    }
}

# The macros have a typical view only, which serves both corners.
foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}

if {![file exists $database]} { error "database $database not found" }
read_db $database
set block [ord::get_db_block]

# Port budgets do not move clock arrivals, so the SDC is read as before
# the tree and the clocks are propagated here.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A SPEF is used when given, a routed database is extracted, and a placed
# one is estimated from placement as in the flow.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
    # The extraction rules hold no via resistance, so the cuts take the
    # kit's values, as in the flow's extraction.
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # Extraction fills the database only, so timing sees the parasitics
    # after they are written out and read back.
    set work build/tests/clock
    if {[info exists ::env(CLOCK_WORK)]} { set work $::env(CLOCK_WORK) }
    file mkdir $work
    set spef $work/${mode}_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "$mode at $corner, parasitics $parasitics"

# ============================================================================
# Arrivals at the register clock pins
# ============================================================================
# Late arrivals of the rising edge, with the SDC's derates, counted from the
# source port (clk_chan is generated at the mux and inherits the path from
# its PHY clock port). Clock gates are on the tree, not at its ends, so
# their pins are left out.
proc late_rise {pin} {
    return [get_property $pin arrival_max_rise]
}

# Wire capacitance of the net at a pin
proc wire_load {pin} {
    set net [get_nets -of_objects $pin]
    return [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]
}

set failures 0
puts [format "%-10s %-13s %6s %9s %9s %9s %11s %9s" clock source sinks "min ps" "max ps" "skew ps" "insert ps" "limit ps"]
foreach domain [dict get $domains $mode] {
    lassign $domain clock source limit

    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend sinks $pin
    }
    if {![llength $sinks]} {
        puts "$clock: no register clock pins"
        incr failures
        continue
    }

    # Without parasitics every clock net reads no wire load and the
    # arrivals come out about a quarter short.
    if {[wire_load [lindex $sinks 0]] <= 0.0} {
        puts "$clock: no wire capacitance on [get_full_name [get_nets -of_objects [lindex $sinks 0]]]"
        incr failures
        continue
    }

    set earliest {}
    set latest   {}
    foreach pin $sinks {
        set arrival [late_rise $pin]
        if {![string is double -strict $arrival]} { error "$clock: no arrival at [get_full_name $pin]" }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
            set first_pin $pin
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set last_pin $pin
        }
    }

    set skew      [expr {$latest - $earliest}]
    set insertion $latest
    puts [format "%-10s %-13s %6d %9.1f %9.1f %9.1f %11.1f %9s" $clock $source [llength $sinks] \
        $earliest $latest $skew $insertion $limit]

    if {$skew > $skew_limit} {
        puts [format "  skew %.1f ps over %.0f ps: earliest %s, latest %s" $skew $skew_limit \
            [get_full_name $first_pin] [get_full_name $last_pin]]
        incr failures
    }
    if {$limit ne "none" && $insertion > $limit} {
        puts [format "  insertion %.1f ps over %s ps at %s" $insertion $limit [get_full_name $last_pin]]
        incr failures
    }
}

if {$failures} { error "$failures clock tree checks failed in $mode at $corner" }
