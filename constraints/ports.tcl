# ============================================================================
# ports.tcl : drive, load and port budgets by interface
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set ready_busy [get_ports phy_rb_n*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input && name !~ phy_rb_n*" *]
set_input_transition 60 $ready_busy
set_load 2 [all_outputs]

# ----------------------------------------------------------------------------
# Scan shift: the tester drives and strobes every port on clk_scan
# ----------------------------------------------------------------------------
# Resets and ready/busy stay asynchronous here too (crossings.tcl).
if {$timing_mode eq "scan_shift"} {
    set tester [at_mean_arrival clk_scan]
    set tester_inputs  [get_ports -filter "direction == input && name !~ clk_* && name !~ rst_* && name !~ phy_rb_n*" *]
    set tester_outputs [all_outputs]

    set_input_delay  {*}$tester -max 4000 $tester_inputs
    set_input_delay  {*}$tester -min 0    $tester_inputs
    set_output_delay {*}$tester -max 4000 $tester_outputs
    set_output_delay {*}$tester -min 0    $tester_outputs
    return
}

# ----------------------------------------------------------------------------
# clk_core: command, completion and codec streams
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk_core]
set stream_inputs  [get_ports -filter "direction == input"  {cmd_* cpl_* ldpc_*}]
set stream_outputs [get_ports -filter "direction == output" {cmd_* cpl_* ldpc_*}]

set_input_delay  {*}$core -max 590 $stream_inputs
set_input_delay  {*}$core -min 40  $stream_inputs
set_output_delay {*}$core -max 590 $stream_outputs
set_output_delay {*}$core -min 40  $stream_outputs

# ----------------------------------------------------------------------------
# clk_chan: PHY parallel interface
# ----------------------------------------------------------------------------
set phy_budget     [dict get {full_rate 440 compat_rate 1050} $timing_mode]
set channel_period [dict get {full_rate 1250 compat_rate 3000} $timing_mode]

set channel [at_mean_arrival clk_chan]
set phy_inputs  [get_ports -filter "direction == input && name !~ phy_rb_n*" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]

set_input_delay  {*}$channel -max $phy_budget $phy_inputs
set_input_delay  {*}$channel -min 30          $phy_inputs
set_output_delay {*}$channel -max $phy_budget $phy_outputs
set_output_delay {*}$channel -min 30          $phy_outputs

# ----------------------------------------------------------------------------
# clk_reg: register port
# ----------------------------------------------------------------------------
set register [at_mean_arrival clk_reg]
set register_inputs  [get_ports -filter "direction == input"  reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$register -max 4500 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set_output_delay {*}$register -max 4500 $register_outputs
set_output_delay {*}$register -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan ports in the functional modes, at 40% of the period of each chain's clock
# ----------------------------------------------------------------------------
set core_scan    [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chains  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set core_share   [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set_input_delay  {*}$core -max $core_share $core_scan
set_input_delay  {*}$core -min 0           $core_scan
set_output_delay {*}$core -max $core_share $core_chains
set_output_delay {*}$core -min 0           $core_chains

# The period of a generated clock reads 0 until timing is updated, so the
# channel share comes from the mode.
set channel_share [expr {0.4 * $channel_period}]
set_input_delay  {*}$channel -max $channel_share [get_ports {scan_in[6]}]
set_input_delay  {*}$channel -min 0              [get_ports {scan_in[6]}]
set_output_delay {*}$channel -max $channel_share [get_ports {scan_out[6]}]
set_output_delay {*}$channel -min 0              [get_ports {scan_out[6]}]

set register_share [expr {0.4 * [get_property [get_clocks clk_reg] period]}]
set_input_delay  {*}$register -max $register_share [get_ports {scan_in[7]}]
set_input_delay  {*}$register -min 0               [get_ports {scan_in[7]}]
set_output_delay {*}$register -max $register_share [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0               [get_ports {scan_out[7]}]
