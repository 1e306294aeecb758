# ============================================================================
# eco.tcl : timing repair of one mode on the routed block
# ============================================================================

source flow/load.tcl

set mode $::env(TIMING_MODE)
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Extracted parasitics of every corner, then the sign-off SDC of the mode.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/downham_nfc_$corner.spef
}
set ::clock_tree_built 1
read_timing_mode $mode 0
set_propagated_clock [all_clocks]

proc report_slack {title} {
    puts [format "%-28s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $title \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack "$mode before ECO"

# Slew and capacitance count as well. Once routed, the far branches of the
# scan enable tree (76 loads on one BUFx24) came out up to 60 ps over the
# 320 ps slew limit.
set slew_pins [sta::max_slew_violation_count]
set capacitance_pins [sta::max_capacitance_violation_count]
puts "$mode: $slew_pins pins over the slew limit, $capacitance_pins over the capacitance limit"

if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $slew_pins == 0 && $capacitance_pins == 0} {
    puts "$mode: no violation, database unchanged"
    write_db $::env(STAGE_OUT)
    exit
}

# ============================================================================
# Repair
# ============================================================================
# Only new and resized cells may move: every other cell is locked while the
# legalizer runs. Fill comes later, in the finishing stage.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin 5

# The resizer judges slew on its own estimate, which can see nothing to do
# where the extracted wires break the limit. Without a change the database
# passes on as it is, because detailed routing costs eight minutes even
# then.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
if {$changed == 0} {
    global_route -end_incremental
    puts "$mode: no cell changed, database unchanged"
    write_db $::env(STAGE_OUT)
    exit
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell lose their wires and are routed
# again. Supply nets are left to global_connect.
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$mode: [dict size $changed_nets] nets rerouted"

global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco_$mode.rpt

# ============================================================================
# Routing
# ============================================================================
detailed_route \
    -output_drc $flow_dir/reports/eco_drc_$mode.rpt \
    -verbose 1

set antenna_nets [check_antennas -report_file $flow_dir/reports/antennas_eco_$mode.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules after the ECO route"
}

write_db $::env(STAGE_OUT)
