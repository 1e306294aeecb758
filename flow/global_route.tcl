# ============================================================================
# global_route.tcl : global routing, repair on its parasitics, antennas
# ============================================================================

source flow/load.tcl

read_db $flow_dir/6_cts.odb

# Full rate is the mode with the shortest periods, so it steers the router
# and the repair. The other modes are checked after detailed routing.
set ::clock_tree_built 1
read_timing_mode full_rate
set_propagated_clock [all_clocks]

file mkdir $flow_dir/reports

proc report_slack {title} {
    puts [format "%-28s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $title \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# ============================================================================
# Tie cells
# ============================================================================
# Synthesis leaves one TIEHI cell for all 268 constant ones (FIFO write
# masks, status memory data bits, the set pins of the channel mux select
# synchronizers) and one TIELO cell for 168 zeros, each net spread across
# the block. Sign-off read 7.8 ns of slew on the first. Each load gets a
# tie cell of its own beside it.
set tie_ports [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
        dict set tie_ports "$master/[string index $level 0]" 1
    }
}
foreach tie_port [dict keys $tie_ports] {
    repair_tie_fanout -separation 1.0 $tie_port
}
detailed_placement

# ============================================================================
# Global routing
# ============================================================================
# Signals on M2 to M7, clocks on M4 to M7 (load.tcl). M8 holds only the
# supply straps and pins. Global routing stops with an error on overflow.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 \
    -congestion_report_file $flow_dir/reports/congestion_global.rpt -verbose

estimate_parasitics -global_routing
report_slack "after global route"

# ============================================================================
# Repair on global route parasitics
# ============================================================================
# The repair runs on the first route and a second full route follows. Run
# incrementally, the router's edge usage wrapped below zero (GRT-0228 at
# usage 65535) once the macro grid gained its M6 straps.
# Routed wires come out longer than the global route, and with no margin
# two dozen pins of long nets ended 10 to 40 ps over the 320 ps slew limit.
repair_design -slew_margin 35 -cap_margin 10 -max_utilization 80
repair_timing -setup -setup_margin 5 -max_utilization 80
repair_timing -hold -hold_margin 15 -max_utilization 80
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/reports/congestion_repair.rpt -verbose

estimate_parasitics -global_routing
report_slack "after repair"

# ============================================================================
# Antennas
# ============================================================================
# The ASAP7 technology LEF states no antenna rules, so this normally finds
# nothing. It is run so that a rule set that gains them is not missed.
set antenna_nets [check_antennas -report_file $flow_dir/reports/antennas_global.rpt]
if {$antenna_nets > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}

# ============================================================================
# Gate to detailed routing
# ============================================================================
# Detailed routing takes most of the flow's time, so it starts only with
# setup within a few picoseconds of met. A miss here leaves the database
# under another name for inspection.
set setup_floor -10.0
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < $setup_floor} {
    write_db $flow_dir/7_global_failed.odb
    error [format "setup slack %.1f ps after global route is below %.1f ps" $setup_slack $setup_floor]
}

write_db $flow_dir/7_global.odb
