# ============================================================================
# scan_chains.tcl : netlist and traced scan chains for simulation
# ============================================================================

set source   $::env(SCAN_SOURCE)
set work     $::env(SCAN_WORK)
set platform $::env(PLATFORM_DIR)
set chains   8

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[string match *.odb $source]} {
    read_db $source
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
        read_lef $platform/lef/$master.lef
    }
    read_verilog $source
    link_design downham_nfc
}

set block [ord::get_db_block]
if {$block eq "NULL"} { error "no design in $source" }

# ----------------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------------
# Fill, tap and decap cells have supply pins alone. They are removed from
# the in-memory copy before the netlist is written, because they have no
# function to simulate and the routed design holds over a hundred thousand.
set physical_only 0
foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} {
        odb::dbInst_destroy $inst
        incr physical_only
    }
}
puts "scan netlist: $physical_only physical-only cells left out"

write_verilog $work/netlist.v

# ============================================================================
# Chain trace
# ============================================================================
# Finds where a scan net leads, through buffers, hold buffers, inverters and
# lockup latches: the SI pin of a scan flop or a scan_out port. Returns a
# list of {kind object parity cells latches}, where cells counts the buffers
# and inverters passed.
proc scan_targets {net} {
    set found {}
    set queue [list [list $net 0 0 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity cells latches
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $parity $cells $latches]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $parity $cells $latches]
                continue
            }

            # A lockup latch passes the bit on within the same shift cycle
            if {[regexp {^D[HL]L} $master] && $pin eq "D"} {
                set output [$inst findITerm Q]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $parity $cells [expr {$latches + 1}]]
                }
            } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                # The 1 GHz grade gates each scan output with scan_mode
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $parity [expr {$cells + 1}] $latches]
                }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
                set step [expr {[string match *INV $kind] ? 1 : 0}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$parity ^ $step}] [expr {$cells + 1}] $latches]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops == 0} { error "no scan flops in $source" }

set report [open $work/chains.txt w]
set on_chains 0
set broken 0
for {set i 0} {$i < $chains} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "chain $i: scan_in\[$i\] is not connected"
        incr broken
        continue
    }

    set net     [$port getNet]
    set length  0
    set parity  0
    set cells   0
    set latches 0
    set end     ""
    while {$length <= $scan_flops} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            puts "chain $i: [llength $targets] scan loads after $length flops on net [$net getName]"
            break
        }
        lassign [lindex $targets 0] kind object step passed locked
        set parity  [expr {$parity ^ $step}]
        set cells   [expr {$cells + $passed}]
        set latches [expr {$latches + $locked}]
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        incr length
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "chain $i: QN of [$object getName] is not connected"
            break
        }
    }

    if {$end ne "scan_out\[$i\]"} {
        puts "chain $i: broken after $length flops, ends at '$end'"
        incr broken
        continue
    }
    puts [format "chain %d: %5d flops, %4d buffers and inverters, %d lockup latches, inverts %d" \
        $i $length $cells $latches $parity]
    puts $report "$i $length $parity"
    incr on_chains $length
}
close $report

puts "scan flops: $scan_flops, on chains: $on_chains"
if {$broken} { error "$broken broken scan chains" }
if {$on_chains != $scan_flops} { error "[expr {$scan_flops - $on_chains}] scan flops on no chain" }
