# ============================================================================
# views.tcl : hand-off views of the final block
# ============================================================================

source flow/load.tcl

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set corner    [lindex $corners 0]
read_db $flow_dir/final.odb
read_spef $::env(SPEF_DIR)/downham_nfc_$corner.spef

# ----------------------------------------------------------------------------
# Timing model of one mode at one corner
# ----------------------------------------------------------------------------
# The mode's clocks, case analysis and crossings, without port drive, load
# or budgets: write_timing_model would count the clock port's driving cell
# into every arc, and the chip applies its own budgets.
if {$view eq "lib"} {
    set timing_mode $::env(TIMING_MODE)
    set constraints constraints
    source constraints/clocks.tcl
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    source constraints/crossings.tcl
    set_propagated_clock [all_clocks]

    set name downham_nfc_${timing_mode}_$corner
    write_timing_model -library_name $name -cell_name downham_nfc $views_dir/$name.lib
}

# ----------------------------------------------------------------------------
# Constraints of one mode as the chip reads them
# ----------------------------------------------------------------------------
# The mode's SDC read on the routed block, then written flat: clocks at the
# block's pins, case analysis, port budgets against the registers nearest
# the mean clock arrival, and the crossing bounds. The reasons for the
# bounds follow as comments, from the constraint source.
if {$view eq "sdc"} {
    set timing_mode $::env(TIMING_MODE)
    set ::clock_tree_built 1
    read_sdc constraints/$timing_mode.sdc
    set_propagated_clock [all_clocks]

    set written $views_dir/downham_nfc_$timing_mode.sdc.body
    write_sdc -no_timestamp -digits 3 $written
    set body [open $written]
    set sdc [open $views_dir/downham_nfc_$timing_mode.sdc w]
    puts $sdc "# downham_nfc, mode $timing_mode, written by flow/views.tcl from the routed block"
    puts $sdc "# Times in ps, capacitance in fF. set_propagated_clock applies on the block's own trees."
    puts $sdc "#"
    puts $sdc "# Reasons for the crossing bounds (constraints/crossings.tcl):"
    set source [open constraints/crossings.tcl]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*#\s?(.*)$} $line -> text] && ![regexp {^[=-]+$} $text] && ![string match "crossings.tcl*" $text]} {
            puts $sdc "#   $text"
        }
    }
    close $source
    puts $sdc ""
    puts -nonewline $sdc [read $body]
    close $body
    close $sdc
    file delete $written
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
if {$view eq "abstract"} {
    set fillers {}
    foreach flavour {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    write_abstract_lef -bloat_occupied_layers $views_dir/downham_nfc.lef
    write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $views_dir/downham_nfc.v
}
