# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and power grid
# ============================================================================

source flow/load.tcl

read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design downham_nfc

set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ============================================================================
# Outline
# ============================================================================
# The outline was fixed at RTL freeze (specification, RTL freeze): a core
# twice as wide as it is tall, sized then for 54% starting utilization of the
# frozen netlist. The stage reports the utilization that it gives today.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height  0.27
set site_width  0.054
set core_width  187.92
set core_height 93.96

# The margin is a whole number of rows and sites, so rows start on the grid.
set margin 1.62
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "floorplan: $name $value um is not a whole number of [expr {$step}] um steps"
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Macros
# ============================================================================
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# Mirrored pairs face their pins across a shared logic channel.
set pin_channel 11.0
set macro_gap   5.4

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# place_macro puts the pins on track, which can push a macro flush with the
# core edge a few nanometres outside it: step back inside by one M4 pitch.
proc place_at {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set above [expr {[microns [$box yMax]] - [microns [$core yMax]]}]
        set beyond [expr {[microns [$box xMax]] - [microns [$core xMax]]}]
        if {$above <= 0 && $beyond <= 0} break
        if {$above > 0} { set y [expr {$y - 0.048}] }
        if {$beyond > 0} { set x [expr {$x - 0.048}] }
    }
    $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# A pair starting at x: the left macro is mirrored so that its pins (all on
# the west edge in the LEF) face east into the channel.
proc place_pair {left right x y flipped} {
    global pin_channel
    set left_orientation  [expr {$flipped ? "R180" : "MY"}]
    set right_orientation [expr {$flipped ? "MX" : "R0"}]
    place_at $left $x $y $left_orientation
    place_at $right [expr {$x + [macro_width $left] + $pin_channel}] $y $right_orientation
    return [expr {$x + [macro_width $left] + $pin_channel + [macro_width $right]}]
}

# ----------------------------------------------------------------------------
# Data FIFOs and status register file
# ----------------------------------------------------------------------------
# A program buffer is written on the core clock and read on the channel
# clock, a read buffer the other way round. The status file has one clock.
set program_buffers {}
set read_buffers    {}
set status_files    {}
foreach inst [macros_of fakeregfile_128x64] {
    set write_domain [clock_domain [$inst findITerm wclk]]
    set read_domain  [clock_domain [$inst findITerm rclk]]
    switch "$write_domain $read_domain" {
        "core chan" { lappend program_buffers $inst }
        "chan core" { lappend read_buffers $inst }
        "core core" { lappend status_files $inst }
        default     { error "[$inst getName]: clocks $write_domain and $read_domain fit no FIFO role" }
    }
}
if {[llength $program_buffers] != 2 || [llength $read_buffers] != 2 || [llength $status_files] != 1} {
    error "expected two program buffers, two read buffers and one status file"
}

# The FIFO clock pins lie near the top of the west edge in the LEF, so both
# pairs are flipped upright to bring the pins down towards the clock corner.
set channel_region 50.0
set fifo_height    [macro_height [lindex $program_buffers 0]]
set fifo_column_end [place_pair {*}$program_buffers [expr {$core_left + $channel_region}] $core_bottom 1]
place_pair {*}$read_buffers [expr {$core_left + $channel_region}] [expr {$core_bottom + $fifo_height}] 1

set status_file [lindex $status_files 0]
place_at $status_file [expr {$core_right - [macro_width $status_file]}] \
    [expr {$core_top - [macro_height $status_file]}] R0

# ----------------------------------------------------------------------------
# Scatter list and operation queues
# ----------------------------------------------------------------------------
# Pair A stands beside the FIFOs, pair B against the east edge.
set scatter_banks [macros_of fakeram_256x64]
set scatter_width [macro_width [lindex $scatter_banks 0]]
set scatter_height [macro_height [lindex $scatter_banks 0]]
set pair_a_left [expr {$fifo_column_end + $macro_gap}]
set pair_a_end  [place_pair {*}[lrange $scatter_banks 0 1] $pair_a_left $core_bottom 0]
set pair_b_left [expr {$core_right - 2 * $scatter_width - $pin_channel}]
if {$pair_b_left < $pair_a_end + $macro_gap} {
    error "scatter pairs overlap: the core is too narrow"
}
place_pair {*}[lrange $scatter_banks 2 3] $pair_b_left $core_bottom 0
if {$core_top - [macro_height $status_file] < $core_bottom + $scatter_height + $macro_gap} {
    error "status file meets scatter pair B: the core is too low"
}

# The queue pairs stack above pair A with their channel over its channel.
set queue_banks [macros_of fakeram7_64x28]
set queue_left [expr {$pair_a_left + $scatter_width - [macro_width [lindex $queue_banks 0]]}]
set queue_bottom [expr {$core_bottom + $scatter_height + $macro_gap}]
place_pair {*}[lrange $queue_banks 0 1] $queue_left $queue_bottom 0
set queue_bottom [expr {$queue_bottom + [macro_height [lindex $queue_banks 0]] + $macro_gap}]
place_pair {*}[lrange $queue_banks 2 3] $queue_left $queue_bottom 0

# ============================================================================
# Pins
# ============================================================================
# Port names give the interface. The north ranges are those of the planned
# 188 um core and scale with the core that synthesis gives.
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}

set north_scale [expr {$core_width / 188.0}]
proc north_range {from to} {
    global north_scale margin
    return [format "top:%.2f-%.2f" [expr {$margin + $from * $north_scale}] [expr {$margin + $to * $north_scale}]]
}

set_io_pin_constraint -pin_names [ports_like ldpc_*] -region [north_range 30 90]
set_io_pin_constraint -pin_names [ports_like cmd_*]  -region [north_range 90 140]
set_io_pin_constraint -pin_names [ports_like cpl_*]  -region [north_range 140 185]

set_io_pin_constraint -pin_names [ports_like clk_*] -region bottom:1-6
set_io_pin_constraint -pin_names [ports_like phy_*] -region bottom:6-50

set_io_pin_constraint -pin_names [ports_like rst_*]  -region left:1-6
set_io_pin_constraint -pin_names [ports_like reg_*]  -region [format "left:8-%.2f" [expr {0.7 * $die_height}]]
set_io_pin_constraint -pin_names [ports_like scan_*] -region [format "left:%.2f-%.2f" [expr {0.7 * $die_height + 1}] [expr {$die_height - 2}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================
# Rows stop 2 um short of every macro, which is its keep-out. A placement
# blockage over the same ring keeps global placement out of it as well.
set keep_out 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $keep_out -halo_width_y $keep_out

set keep_out_dbu [ord::microns_to_dbu $keep_out]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$b xMin] - $keep_out_dbu}] [expr {[$b yMin] - $keep_out_dbu}] \
        [expr {[$b xMax] + $keep_out_dbu}] [expr {[$b yMax] + $keep_out_dbu}]
}

# ============================================================================
# Power grid
# ============================================================================
source flow/power_grid.tcl

write_db $flow_dir/2_floorplan.odb
