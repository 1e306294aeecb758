# ============================================================================
# slvt_share.tcl : SLVT share of cells and utilization
# ============================================================================

set database    $::env(DATABASE)
set slvt_limit  25.0
set start_target 54.0

if {![file exists $database]} { error "database $database not found" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }

# ----------------------------------------------------------------------------
# Cell count by threshold
# ----------------------------------------------------------------------------
# Fill, decaps (both CORE SPACER in this kit) and taps are no cells here.
set cells      0
set slvt       0
set cell_area  0.0
set macro_area 0.0
set unknown    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue

    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    incr cells
    if {$flavour eq "SL"} { incr slvt }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $unknown]} { error "cells of no known threshold: [lsort -unique $unknown]" }
if {$cells == 0} { error "no standard cells in $database" }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} { error "no core area in $database" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set share [expr {100.0 * $slvt / $cells}]
puts [format "%-14s %8d of %8d cells  %6.2f%%  (limit %.0f%%)" "SLVT" $slvt $cells $share $slvt_limit]
puts [format "%-14s %8.1f + %8.1f um2 over %8.1f um2  %6.2f%%  (%.0f%% at the start of placement)" \
    "utilization" $cell_area $macro_area $core_area $utilization $start_target]

if {$share > $slvt_limit} { error [format "SLVT share %.2f%% over %.0f%%" $share $slvt_limit] }
