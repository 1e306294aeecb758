# ============================================================================
# cts.tcl : corner cells, trunks, clock trees and macro clock pins
# ============================================================================

source flow/load.tcl

read_db $flow_dir/5_dplace.odb

set block [ord::get_db_block]

# The tree is built under the scan shift constraints, which define every
# source clock and no generated clock. Each rate's channel clock comes with
# its mode's SDC once the tree is built, so the builder never meets two
# generated clocks on the mux output (CTS-0114).
read_timing_mode scan_shift 0

# ============================================================================
# Corner cells
# ============================================================================
# Global placement pulls the channel mux gates 20 um up towards the select
# synchronizers. They go back beside the other scan muxes, next to the clock
# pins, because every micron there counts against the channel insertion cap.
set anchor [$block findInst u_clocks.u_core_mux.u_ao22]
lassign [$anchor getLocation] anchor_x anchor_y
set row_height [[$anchor getMaster] getHeight]
set corner_cells {}
foreach inst [$block getInsts] {
    if {![string match u_clocks.u_chan_mux.* [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
    lappend corner_cells $inst
}
set row 1
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $corner_cells] {
    $inst setLocation $anchor_x [expr {$anchor_y + $row * $row_height}]
    incr row
}
puts "corner cells moved: [llength $corner_cells]"

# Every clock cell from the pins to the registers is SLVT: in LVT the core
# clock reached 390 ps at the far corner of the block, over its 350 ps cap.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set corner_cell [expr {[string match u_clocks.* [$inst getName]] && [$master findMTerm CLK] eq "NULL"}]
    if {!$corner_cell && ![string match ICG* [$master getName]]} continue
    if {[regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} twin]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
    }
}

# ============================================================================
# Macro clock pins
# ============================================================================
# Disconnected here, so that the builder puts no SRAM on an early tree of
# its own, and joined to the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set domain [clock_domain $iterm]
        if {$domain eq ""} { error "[$inst getName]/[[$iterm getMTerm] getName]: no clock mux drives it" }
        lappend macro_clocks [list $iterm $domain]
        $iterm disconnect
    }
}
puts "macro clock pins disconnected: [llength $macro_clocks]"

# ============================================================================
# Trunks
# ============================================================================
# The builder does not buffer the wire from a net's driver to the top of its
# tree, and the scan muxes are AO22 cells at the clock pins. Each mux
# therefore drives a trunk of BUFx16f repeaters, the first beside the mux and
# the others no more than 70 um apart, that ends in a tap at the middle of
# its sinks. The tree builder works below the tap. For the core clock the
# trunk crosses 130 um to the middle of the block.
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set repeater_spacing [ord::microns_to_dbu 70.0]
set trunk_buffers {}
set tap_nets {}
foreach mux [$block getInsts] {
    if {![string match u_clocks.*u_ao22 [$mux getName]]} continue
    set output [$mux findITerm Y]
    set tap_net [$output getNet]

    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$tap_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    lassign [$mux getLocation] start_x start_y
    set end_x [expr {$sum_x / $sinks}]
    set end_y [expr {$sum_y / $sinks}]
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $repeater_spacing)))}]

    # Repeater k stands at k/n of the way, the last one on the tap.
    regexp {u_(core|reg|chan)_mux} [$mux getName] -> domain
    $output disconnect
    set driven $output
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set name "${domain}_clock_trunk_$stage"
        set buffer [odb::dbInst_create $block $repeater_master $name]
        if {$stage < $stages} {
            set net [odb::dbNet_create $block "${name}_in"]
        } else {
            set net [odb::dbNet_create $block "${domain}_clock_trunk_end"]
        }
        $net setSigType CLOCK
        $driven connect $net
        [$buffer findITerm A] connect $net
        set driven [$buffer findITerm Y]
        $buffer setLocation [expr {$start_x + ($end_x - $start_x) * $stage / $stages}] \
            [expr {$start_y + ($end_y - $start_y) * $stage / $stages}]
        $buffer setPlacementStatus PLACED
        lappend trunk_buffers $buffer
    }
    $driven connect $tap_net
    lappend tap_nets $tap_net
    puts [format "%-36s trunk of %d repeaters over %.1f um to %d sinks" [$mux getName] [expr {$stages + 1}] \
        [ord::dbu_to_microns $length] $sinks]
}
global_connect
detailed_placement

# The builder moves the driver of a listed net to the middle of its sinks.
# The corner cells and the trunks are held in place while the trees are
# built, and the trunks stay frozen after.
set held_cells {}
foreach inst [$block getInsts] {
    if {[string match u_clocks.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
    }
}
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
}

# ============================================================================
# Clock trees
# ============================================================================
# One tree below each tap (core, register, and channel for both rates) and
# one below each clock gate. Listing the nets keeps the builder off the
# trunks, the port nets and the channel mux gates.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}
set tree_nets {}
foreach net [concat $tap_nets $gated_nets] {
    lappend tree_nets [$net getName]
}
puts "taps: [llength $tap_nets], gated nets: [llength $gated_nets]"

# A BUFx16f leaf drives 30 registers at about 25 ps of slew at SS, and
# BUFx12 serves the shorter branches. The names are passed as one string because a
# Tcl list escapes the brackets of the gated nets a second time (CTS-0056).
clock_tree_synthesis \
    -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -clk_nets [join $tree_nets " "] \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 50 \
    -repair_clock_nets \
    -apply_ndr none

foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement

# ============================================================================
# Macros on the register tree
# ============================================================================
# Each macro clock pin gets a leaf buffer of its own beside it, driven from
# the branch above the leaf of the nearest register of its domain, so that
# it is clocked with the registers that it talks to. A pin loads 25 fF, and
# two of them on one register leaf took its slew to 118 ps at TT, against
# the 60 ps limit. Registers behind a clock gate are passed over.
proc gated {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} { return 0 }
        set iterm [[$driver getInst] findITerm A]
    }
    return 0
}

set registers [dict create core {} chan {} reg {}]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[gated $clock_pin]} continue
    set domain [clock_domain $clock_pin]
    if {[dict exists $registers $domain]} {
        dict lappend registers $domain $clock_pin
    }
}

foreach entry $macro_clocks {
    lassign $entry iterm domain
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 0
    foreach clock_pin [dict get $registers $domain] {
        lassign [[$clock_pin getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $clock_pin
            set best $distance
        }
    }
    set leaf [[[$nearest getNet] getFirstOutput] getInst]
    set branch [[$leaf findITerm A] getNet]
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_leaf]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%-48s %-5s %-4s beside %s, from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $domain [$leaf getName] [$branch getName]]
}
global_connect
detailed_placement

check_placement -verbose

write_db $flow_dir/6_cts_tree.odb
