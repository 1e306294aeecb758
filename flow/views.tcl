# ============================================================================
# views.tcl : abstract, timing model and netlist of the final block
# ============================================================================

source flow/load.tcl

set corner [lindex $corners 0]
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/final.odb
read_spef $::env(SPEF_DIR)/downham_nfc_$corner.spef

# ----------------------------------------------------------------------------
# Timing model at full rate
# ----------------------------------------------------------------------------
# The mode's clocks, case analysis and crossings, without its port drive and
# load: write_timing_model would count the driving cell of the clock port
# into every arc.
set timing_mode full_rate
set constraints constraints
source constraints/clocks.tcl
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/crossings.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name downham_nfc_$corner -cell_name downham_nfc $views_dir/downham_nfc_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/downham_nfc.lef
    write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $views_dir/downham_nfc.v
}
