# ============================================================================
# ready_busy.tcl : fixed 60 ps transition on phy_rb_n in one mode
# ============================================================================

set mode     $::env(TIMING_MODE)
set netlist  $::env(NETLIST)
set work     $::env(READY_BUSY_WORK)
set platform $::env(PLATFORM_DIR)
set sdc_dir  [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}

foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
            read_liberty $liberty
        }
    }
}
foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $netlist
link_design downham_nfc
read_sdc $sdc_dir/$mode.sdc

# ============================================================================
# Transition at each ready/busy bit
# ============================================================================
# The slew that the timer computes at the port is the set transition only
# when no driving cell is set, so both are checked.
set ports [get_ports phy_rb_n*]
if {[llength $ports] == 0} { error "$mode: no phy_rb_n port" }

set wrong 0
foreach port $ports {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set slew [sta::time_ui_sta [get_property $port $property]]
        if {abs($slew - 60e-12) > 1e-15} {
            puts [format "%s: %s %s is %.3f ps" $mode [get_full_name $port] $property [expr {$slew * 1e12}]]
            incr wrong
        }
    }
}

# ----------------------------------------------------------------------------
# Driving cells as the timer holds them
# ----------------------------------------------------------------------------
write_sdc -no_timestamp $work/$mode.sdc
set written [open $work/$mode.sdc]
set text [string map [list "\\\n" " "] [read $written]]
close $written

set driven 0
foreach command [split $text "\n"] {
    if {[string match set_driving_cell* $command] && [string match *phy_rb_n* $command]} {
        puts "$mode: $command"
        incr driven
    }
}
if {!$driven && ![regexp -line {^set_driving_cell } $text]} {
    error "$mode: written constraints hold no driving cell at all"
}

if {$wrong || $driven} {
    error "$mode: $wrong ready/busy slews not 60 ps, $driven driving cells on phy_rb_n"
}
puts "$mode: [llength $ports] phy_rb_n bits at 60 ps rise and fall, min and max, with no driving cell"
