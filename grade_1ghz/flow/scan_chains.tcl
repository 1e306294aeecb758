# ============================================================================
# scan_chains.tcl : released stitching, scan outputs gated by scan_mode
# ============================================================================

source flow/released/scan_chains.tcl

# ============================================================================
# Scan output gates
# ============================================================================
# The last flop of a chain is often a data register without a reset, so the
# port would show its power-on value in functional mode, where the interface
# gives scan_out low as in the RTL. Each port is therefore driven by an AND
# with scan_mode, placed on the last flop and legalized with the repair
# buffers. Scan shift passes the chain's own bit.
set db        [ord::get_db]
set and_gate  [$db findMaster AND2x2_ASAP7_75t_R]
set mode_net  [[$block findBTerm scan_mode] getNet]
if {$and_gate eq "NULL"} { error "scan_chains: no AND2x2_ASAP7_75t_R" }
if {$mode_net eq "NULL"} { error "scan_chains: scan_mode has no net" }

for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set tail [$port getNet]
    set last ""
    foreach iterm [$tail getITerms] {
        if {[$iterm isOutputSignal]} { set last [$iterm getInst] }
    }
    if {$last eq ""} { error "scan_chains: scan_out\[$index\] has no driver" }

    set gate   [odb::dbInst_create $block $and_gate "scan_out_gate_$index"]
    set gated  [odb::dbNet_create $block "scan_out_gated_$index"]
    $port disconnect
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gated
    $port connect $gated

    lassign [$last getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan output $index: gated after [$last getName]"
}

# The gates join the supply nets here, as the released placement's cells did
global_connect

write_db $flow_dir/3_place.odb
