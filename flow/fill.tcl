# ============================================================================
# fill.tcl : filler cells and supply connections
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the signal wires. The placer matches each gap to the threshold voltage of
# its neighbours, so every flavour is offered. The taps stay where the
# floorplan put them.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
