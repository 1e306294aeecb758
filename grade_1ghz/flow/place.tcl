# ============================================================================
# place.tcl : released placement, core reset synchronizer by the north ports
# ============================================================================

source flow/released/place.tcl

set block [ord::get_db_block]

# ============================================================================
# Core reset synchronizer
# ============================================================================
# The synchronizer output closes every north-edge stream port through one
# gate, and the placer leaves it beside rst_core_n in the southwest corner,
# about 150 um from those ports. Its stages and the gates on its output are
# moved to the middle of the north-edge stream pins instead. Their other
# loads, the registered copies of each unit, have a whole cycle, and the
# rst_core_n input is bounded at one core period.
set pin_x {}
set pin_y {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(cmd|cpl|ldpc)_} [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend pin_y [$box yMin]
}
if {![llength $pin_x]} { error "place: no north-edge stream pins" }
set target_x [expr {round([tcl::mathop::+ {*}$pin_x] / double([llength $pin_x]))}]
set target_y [expr {[tcl::mathfunc::min {*}$pin_y] - round(5.0 / 0.27) * [ord::microns_to_dbu 0.27]}]

set stages {}
foreach inst [$block getInsts] {
    if {[string match u_clocks.u_core_reset.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend stages $inst
    }
}
if {[llength $stages] < 2} { error "place: [llength $stages] core reset synchronizer flops, expected 2 or more" }

# Gates on a stage output move with the stages.
set moved $stages
foreach inst $stages {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && $load ni $stages && [[$load getMaster] findMTerm CLK] eq "NULL"} {
            lappend moved $load
        }
    }
}

foreach inst $moved {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
}
puts [format "core reset synchronizer: %d cells at (%.2f, %.2f) um" [llength $moved] \
    [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]

write_db $flow_dir/3_global.odb
