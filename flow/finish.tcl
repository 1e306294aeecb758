# ============================================================================
# finish.tcl : fill, supplies and the final database
# ============================================================================

source flow/load.tcl

read_db $flow_dir/8_eco.odb

source flow/fill.tcl

# ----------------------------------------------------------------------------
# Area and threshold voltage share
# ----------------------------------------------------------------------------
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "cells: %d, cell area %.1f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A net that carries the name of an instance cannot stand beside it in a
# Verilog netlist, and the clock stage's macro leaf buffers leave such nets.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "nets renamed beside instances of the same name: $renamed"

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
