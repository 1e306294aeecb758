# ============================================================================
# place.tcl : clock cells, scan flops and global placement
# ============================================================================

source flow/load.tcl

read_db $flow_dir/2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Clock cells to LVT
# ============================================================================
# Every cell between a clock port and the register clock pins takes its LVT
# twin, the kit cells of the clock muxes included. SLVT cells stay as they are.
set clock_nets {}
foreach bterm [$block getBTerms] {
    if {[string match clk_* [$bterm getName]]} { lappend clock_nets [$bterm getNet] }
}

set visited [dict create]
set clock_cells 0
while {[llength $clock_nets]} {
    set net [lindex $clock_nets 0]
    set clock_nets [lrange $clock_nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        set gate [string match ICG* [$master getName]]
        if {!$gate && [$master findMTerm CLK] ne "NULL"} continue
        incr clock_cells

        if {[regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} twin]} {
            $inst swapMaster [$db findMaster $twin]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend clock_nets [$output getNet] }
        }
    }
}

# The select inverters of the clock muxes are not on the clock path but are
# kit cells of the mux all the same.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *_mux*u_select_inv [$inst getName]] && [regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} twin]} {
        $inst swapMaster [$db findMaster $twin]
        incr clock_cells
    }
}
puts "clock cells: $clock_cells on LVT"

# ============================================================================
# Scan flops
# ============================================================================
# DFFHQN and SDFH share the QN output, so each flop is rebuilt under its own
# name with the same nets. Reset synchronizers (D from a reset port, and the
# stage after) and the channel mux select synchronizers stay plain.
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_stages {}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    lassign [driver_of [$inst findITerm D]] kind source
    if {$kind eq "port" && [string match rst_* [$source getName]]} {
        lappend plain_stages $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    lassign [driver_of [$inst findITerm D]] kind source
    if {$kind eq "pin" && [$source getInst] in $plain_stages} { lappend plain_stages $inst }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *u_chan_mux* [$inst getName]] && [$master findMTerm CLK] ne "NULL"} {
        lappend plain_stages $inst
    }
}

set scanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    if {$inst in $plain_stages} continue

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr scanned
}
puts "scan flops: $scanned, plain synchronizer stages: [llength $plain_stages]"

global_connect

# ============================================================================
# Global placement
# ============================================================================
global_placement -density 0.65

write_db $flow_dir/3_global.odb
