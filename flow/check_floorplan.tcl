# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed database
# ============================================================================

source flow/load.tcl

set failures 0
proc report {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box {object} {
    set b [expr {[string match *Rect* $object] ? $object : [$object getBBox]}]
    return [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
}

# ============================================================================
# Placed database
# ============================================================================
read_db $::env(PLACED)
set block [ord::get_db_block]
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box [$block getDieArea]] die_left die_bottom die_right die_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect - 2.0) <= 0.02}] [format "outline %.2f x %.2f um, aspect %.3f (2:1)" $core_width $core_height $aspect]

# ============================================================================
# Starting utilization, from the floorplan database
# ============================================================================
set start [odb::dbDatabase_create]
odb::read_db $start $flow_dir/2_floorplan.odb
set start_block [[$start getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_core [$start_block getCoreArea]
set start_core_area [expr {[microns [$start_core dx]] * [microns [$start_core dy]]}]
set utilization [expr {100.0 * $start_area / $start_core_area}]
report [expr {abs($utilization - 54.0) <= 0.5}] [format "starting utilization %.2f%% (54%% within 0.5)" $utilization]

# ============================================================================
# Macros
# ============================================================================
set macros {}
set counts [dict create fakeram_256x64 0 fakeram7_64x28 0 fakeregfile_128x64 0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    dict incr counts [[$inst getMaster] getName]
}
report [expr {$counts eq "fakeram_256x64 4 fakeram7_64x28 4 fakeregfile_128x64 5"}] "macro count $counts"

# Inside the core, no overlap, and fixed
set keep_out 2.0
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    report [expr {$x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right && $y1 <= $core_top}] "[$inst getName] inside the core"
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [box [lindex $macros $i]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box [lindex $macros $j]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            report 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Keep-outs: no row reaches within 2 um of a macro, and once the cells are
# legal none lies there. Rows end on the site grid, so a row may reach up to
# one site into the ring.
set site 0.054
proc in_keep_out {x0 y0 x1 y1} {
    global macros keep_out site
    foreach macro $macros {
        lassign [box $macro] mx0 my0 mx1 my1
        if {$x0 < $mx1 + $keep_out - $site && $x1 > $mx0 - $keep_out + $site &&
            $y0 < $my1 + $keep_out - 0.001 && $y1 > $my0 - $keep_out + 0.001} {
            return [$macro getName]
        }
    }
    return ""
}

set row_intrusions {}
set row_bottoms [dict create]
foreach row [$block getRows] {
    lassign [box [$row getBBox]] rx0 ry0 rx1 ry1
    dict set row_bottoms [format %.3f $ry0] 1
    set macro [in_keep_out $rx0 $ry0 $rx1 $ry1]
    if {$macro ne ""} { lappend row_intrusions "[$row getName] by $macro" }
}
report [expr {![llength $row_intrusions]}] "macro keep-outs of $keep_out um hold [llength $row_intrusions] rows [lrange $row_intrusions 0 2]"

set legal 1
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box $inst] cx0 cy0 cx1 cy1
    if {![dict exists $row_bottoms [format %.3f $cy0]]} { set legal 0 }
    lappend cells [list [$inst getName] $cx0 $cy0 $cx1 $cy1]
}
if {$legal} {
    set cell_intrusions {}
    foreach cell $cells {
        lassign $cell name cx0 cy0 cx1 cy1
        set macro [in_keep_out $cx0 $cy0 $cx1 $cy1]
        if {$macro ne ""} { lappend cell_intrusions "$name by $macro" }
    }
    report [expr {![llength $cell_intrusions]}] "macro keep-outs hold [llength $cell_intrusions] legal cells [lrange $cell_intrusions 0 2]"
} else {
    puts "note  cells not yet legal: keep-outs judged on the rows alone"
}

# Pin side of each macro after orientation: west or east
proc pin_side {inst} {
    lassign [box $inst] x0 y0 x1 y1
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box $iterm] px0 py0 px1 py1
        if {abs($px0 - $x0) < 0.1} { incr west } elseif {abs($px1 - $x1) < 0.1} { incr east }
    }
    if {$west && !$east} { return west }
    if {$east && !$west} { return east }
    return mixed
}

# Mirrored pairs: pins face a partner across a 10 to 12 um channel. The one
# status file with a single clock faces west from the east edge.
set channel_low  10.0
set channel_high 12.0
set flush 0.3
foreach inst $macros {
    set name [$inst getName]
    set side [pin_side $inst]
    lassign [box $inst] x0 y0 x1 y1
    set single_clock [expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" &&
                            [[$inst findITerm wclk] getNet] eq [[$inst findITerm rclk] getNet]}]
    if {$single_clock} {
        report [expr {$side eq "west" && $core_right - $x1 <= $flush}] "$name faces west, flush with the east edge"
        continue
    }
    set partner ""
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box $other] ox0 oy0 ox1 oy1
        set overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]
        if {$overlap < 0.5 * min($y1 - $y0, $oy1 - $oy0)} continue
        set gap [expr {$side eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
        set facing [expr {$side eq "east" ? "west" : "east"}]
        if {$gap >= $channel_low && $gap <= $channel_high && [pin_side $other] eq $facing} { set partner [$other getName] }
    }
    report [expr {$side ne "mixed" && $partner ne ""}] "$name pins face $side across a channel to [expr {$partner eq {} ? {no partner} : $partner}]"
}

# Macros near the south or east edge stand flush with it.
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    if {$y0 - $core_bottom < 5.0} {
        report [expr {$y0 - $core_bottom <= $flush}] [format "[$inst getName] flush with the south edge (%.3f um)" [expr {$y0 - $core_bottom}]]
    }
    if {$core_right - $x1 < 5.0} {
        report [expr {$core_right - $x1 <= $flush}] [format "[$inst getName] flush with the east edge (%.3f um)" [expr {$core_right - $x1}]]
    }
}

# FIFO clock pins sit in the lower half, towards the clock corner.
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {[[$inst findITerm wclk] getNet] eq [[$inst findITerm rclk] getNet]} continue
    lassign [box $inst] x0 y0 x1 y1
    lassign [box [$inst findITerm wclk]] px0 py0 px1 py1
    report [expr {$py0 < 0.5 * ($y0 + $y1)}] "[$inst getName] clock pins face the clock corner"
}

# ============================================================================
# Pins
# ============================================================================
proc pin_edge {bterm} {
    global die_left die_bottom die_right die_top
    lassign [box $bterm] x0 y0 x1 y1
    if {abs($y1 - $die_top) < 0.01}    { return north }
    if {abs($y0 - $die_bottom) < 0.01} { return south }
    if {abs($x0 - $die_left) < 0.01}   { return west }
    if {abs($x1 - $die_right) < 0.01}  { return east }
    return inside
}

set north_scale [expr {$core_width / 188.0}]
set rules [list \
    ldpc_* north [expr {$core_left + 30 * $north_scale}] [expr {$core_left + 90 * $north_scale}] \
    cmd_*  north [expr {$core_left + 90 * $north_scale}] [expr {$core_left + 140 * $north_scale}] \
    cpl_*  north [expr {$core_left + 140 * $north_scale}] [expr {$core_left + 185 * $north_scale}] \
    phy_*  south 0 50 \
    clk_*  south 0 10 \
    reg_*  west  0 $die_top \
    scan_* west  0 $die_top \
    rst_*  west  0 10]

set lowest_west $die_top
foreach bterm [$block getBTerms] {
    if {[string match {reg_*} [$bterm getName]] || [string match {scan_*} [$bterm getName]]} {
        lassign [box $bterm] x0 y0 x1 y1
        set lowest_west [expr {min($lowest_west, $y0)}]
    }
}

foreach {pattern edge low high} $rules {
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        lassign [box $bterm] x0 y0 x1 y1
        set along [expr {$edge in {north south} ? 0.5 * ($x0 + $x1) : 0.5 * ($y0 + $y1)}]
        if {[pin_edge $bterm] ne $edge || $along < $low - 0.5 || $along > $high + 0.5} {
            lappend misplaced [$bterm getName]
        }
        if {$pattern eq "rst_*" && $y1 > $lowest_west} { lappend misplaced [$bterm getName] }
    }
    report [expr {$count > 0 && ![llength $misplaced]}] [format "%-7s %3d pins on the %s edge, %.1f to %.1f um %s" \
        $pattern $count $edge $low $high [lrange $misplaced 0 3]]
}

# ============================================================================
# Scan chains
# ============================================================================
set expected {core core core core core core chan reg}
set chained [dict create]

# The next scan flop or the scan-out port behind a net, looking through the
# buffers that repair puts on ports and long nets.
proc scan_successor {net out_port} {
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$out_port in [$net getBTerms]} { return out }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} { lappend further [$output getNet] }
                }
            }
        }
        set nets $further
    }
    return ""
}

for {set index 0} {$index < 8} {incr index} {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set closed 0
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next [scan_successor $net $out_port]
        if {$next eq "out"} { set closed [expr {[llength $flops] > 0}]; break }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique [lmap flop $flops {clock_domain [$flop findITerm CLK]}]]
    set ends_clean [expr {$closed && ![first_stage [lindex $flops end]]}]
    foreach flop $flops { dict incr chained [$flop getName] }
    report [expr {$closed && $domains eq [lindex $expected $index] && $ends_clean}] \
        "scan chain $index: [llength $flops] flops on $domains, closed $closed, clean end $ends_clean"
}

set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr unchained }
}
set repeated [llength [lmap {name count} $chained {if {$count > 1} {set name} else continue}]]
report [expr {$unchained == 0 && $repeated == 0}] "every scan flop on one chain ($unchained off chain, $repeated on two)"

# ============================================================================
# Routing layers
# ============================================================================
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
report [expr {$highest eq "M7" && [[$tech findLayer $lowest] getRoutingLevel] >= 1}] "signal layers $signal_layers within M1 to M7"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend high_pins [$bterm getName] }
        }
    }
}
report [expr {![llength $high_pins]}] "signal pins at or below M7 [lrange $high_pins 0 3]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
