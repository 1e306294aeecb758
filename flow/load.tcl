# ============================================================================
# load.tcl : libraries and timing modes shared by every stage
# ============================================================================

set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set timing_modes {full_rate compat_rate scan_shift}

source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set technology_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# SS (0.63 V, 100 C) alone unless FLOW_CORNERS names more, as the stages
# after the clock tree do for hold at FF. The macros ship one typical view,
# which the SDC derates by 10%, so every corner reads that one. The kit has
# a later RVT FF file of the simple cells beside the first, and the first
# release of each file is read, as at sign-off.
set corners SS
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set liberty {}
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach master $macro_masters {
        lappend liberty $platform_dir/lib/NLDM/$master.lib
    }
    foreach file $liberty {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# ----------------------------------------------------------------------------
# Timing mode
# ----------------------------------------------------------------------------
# One mode a session. With several modes read into one session as scenes,
# this OpenSTA gave the last mode read no clocks and reported one mode's
# slack under another's name, so each stage runs once per mode instead.
# For repair the functional modes get the scan inputs released. The
# platform estimates clock wires at 51 ohm/um, while the trees route on M5
# and above at about 19, so clock wires take M5's values.
proc read_timing_mode {mode {release 1}} {
    read_sdc constraints/$mode.sdc
    if {$release && $mode ne "scan_shift"} {
        read_sdc constraints/flow_scan_free.sdc
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M1 holds only cell pins on this kit, so signals start on M2. Nothing but
# the supply straps and pins may go above M7.
set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------------
# Clock domain of a pin
# ----------------------------------------------------------------------------
# Walks back from a clock pin through buffers, inverters and clock gates to
# the scan mux that feeds it: core, reg or chan. Returns "" for a pin that
# no mux drives, such as the channel mux select synchronizers.
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set name [$inst getName]
        foreach {pattern domain} {*u_core_mux* core *u_reg_mux* reg *u_chan_mux*u_scan_mux* chan} {
            if {[string match $pattern $name]} { return $domain }
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { lappend inputs $candidate }
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set iterm $clock_input
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Driver of a pin
# ----------------------------------------------------------------------------
# What drives an input pin, looking through buffers and inverters: a list of
# "port" and the port, or "pin" and the output pin, or nothing.
proc driver_of {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return [list pin $driver] }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}

# ----------------------------------------------------------------------------
# First synchronizer stage
# ----------------------------------------------------------------------------
# A flop whose D comes from another clock domain or from ready/busy.
proc first_stage {flop} {
    lassign [driver_of [$flop findITerm D]] kind source
    if {$kind eq ""} { return 0 }
    if {$kind eq "port"} { return [string match phy_rb_n* [$source getName]] }
    set driver [$source getInst]
    if {[[$driver getMaster] findMTerm CLK] eq "NULL"} { return 0 }
    return [expr {[clock_domain [$driver findITerm CLK]] ne [clock_domain [$flop findITerm CLK]]}]
}
