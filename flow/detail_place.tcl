# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source flow/load.tcl

read_db $flow_dir/4_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $flow_dir/5_dplace.odb
