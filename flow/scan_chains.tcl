# ============================================================================
# scan_chains.tcl : scan chains stitched by location
# ============================================================================

source flow/load.tcl

# Stitching runs in a session of its own. In the session that ran global
# placement it ended in heap corruption on the full design.
read_db $flow_dir/3_global.odb

set block [ord::get_db_block]

# ============================================================================
# Scan chains
# ============================================================================
# Eight chains that never leave a clock domain: six on the core clock, one
# on the channel clock and one on the register clock, numbered as the scan
# ports. Each chain runs east along the lower half of its band and back west
# along the upper half, so that both ends lie near the west-edge scan pins.
set domains [dict create core {} chan {} reg {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} { error "[$inst getName]: scan flop on no known clock" }
    dict lappend domains $domain $inst
}

proc out_and_back {flops} {
    set by_height [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $flops]
    set half [expr {[llength $by_height] / 2}]
    set east [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lrange $by_height 0 [expr {$half - 1}]]]
    set west [lsort -command {apply {{a b} {expr {[[$b getBBox] xMin] - [[$a getBBox] xMin]}}}} [lrange $by_height $half end]]
    return [concat $east $west]
}

set core_flops [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $domains core]]
set band [expr {int(ceil([llength $core_flops] / 6.0))}]
set chains {}
for {set i 0} {$i < 6} {incr i} {
    lappend chains [out_and_back [lrange $core_flops [expr {$i * $band}] [expr {($i + 1) * $band - 1}]]]
}
lappend chains [out_and_back [dict get $domains chan]]
lappend chains [out_and_back [dict get $domains reg]]

set index 0
foreach chain $chains {
    if {![llength $chain]} { error "scan chain $index is empty" }

    # Move the last flop that is no first synchronizer stage to the end.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0 && [first_stage [lindex $chain $last]]} {incr last -1} {}
    if {$last < 0} { error "scan chain $index holds only synchronizer stages" }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
    }

    # The port was tied low in the RTL. The tie cell goes once nothing else reads it.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set readers 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr readers }
        }
        if {$readers == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }

    puts "scan chain $index: [llength $chain] flops"
    incr index
}

write_db $flow_dir/3_place.odb
