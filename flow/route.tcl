# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source flow/load.tcl

read_db $flow_dir/7_global.odb

# ============================================================================
# Detailed routing
# ============================================================================
# The router takes the guides saved with the global route. No signal may
# leave M2 to M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

# ============================================================================
# Antennas
# ============================================================================
set antenna_nets [check_antennas -report_file $flow_dir/reports/antennas_route.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules after detailed routing"
}

# Written before any extraction, which drops the router's patches.
write_db $flow_dir/7_route.odb
