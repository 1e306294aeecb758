# ============================================================================
# floorplan.tcl : released floorplan with the pins of release 1.0
# ============================================================================

source flow/released/floorplan.tcl

# ============================================================================
# Pins
# ============================================================================
# The pin placer follows the netlist, so the grade's own netlist would move
# the pins along their edges. Every signal pin takes its release 1.0 shape
# instead, from the list written from that floorplan.
source flow/release_pins.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set shapes [dict create]
foreach entry $release_pins {
    lassign $entry name layer x1 y1 x2 y2
    dict lappend shapes $name [list $layer $x1 $y1 $x2 $y2]
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $shapes $name]} { error "floorplan: $name has no release 1.0 pin" }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach shape [dict get $shapes $name] {
        lassign $shape layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
    }
    dict unset shapes $name
    incr moved
}
if {[dict size $shapes]} { error "floorplan: release 1.0 pins without a port: [dict keys $shapes]" }
puts "pins: $moved signal pins take their release 1.0 shapes"

write_db $flow_dir/2_floorplan.odb
