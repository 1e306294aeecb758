// ============================================================================
// nfc_tb_bus_monitor.sv : NAND bus protocol, rate and fill checks
// ============================================================================
`timescale 1ns/1ps

module nfc_tb_bus_monitor
  import nfc_tb_pkg::*;
(
  input  logic                clk_phy_fast,
  input  logic                clk_phy_slow,
  input  logic                rst_chan_n,
  input  logic                rst_core_n,
  input  logic [15:0]         phy_dq_out,
  input  logic                phy_dq_oe,
  input  logic                phy_cle,
  input  logic                phy_ale,
  input  logic                phy_we,
  input  logic                phy_re,
  input  logic [NUM_DIES-1:0] phy_ce_n,
  input  logic                phy_wp_n,
  input  logic                phy_rate
);

  // ==========================================================================
  // Channel reset as the design sees it
  // ==========================================================================
  logic chan_sync1 = 1'b0;
  logic chan_sync2 = 1'b0;

  always @(posedge clk_phy_fast) if (phy_rate === 1'b0) begin
    chan_sync1 <= rst_chan_n;
    chan_sync2 <= chan_sync1;
  end

  always @(posedge clk_phy_slow) if (phy_rate === 1'b1) begin
    chan_sync1 <= rst_chan_n;
    chan_sync2 <= chan_sync1;
  end

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================
  localparam int  CORE_RESET_IDLE = 40;     // channel cycles to cut a phase after a core reset
  localparam real QUIET_AFTER_NS  = 30.0;   // latest start of a phase popped before a core reset

  longint              cycle          = 0;
  int                  last_low       = 0;
  logic [NUM_DIES-1:0] last_ce_n      = '1;
  longint              core_low_since = -1;
  longint              rate_changed   = -100;
  bit                  last_rate      = 1'b0;
  bit                  last_idle      = 1'b1;
  int                  last_start_low = 0;
  int                  reset_cycles   = 0;
  logic [7:0]          phase_command  [NUM_DIES] = '{default: 8'h00};
  longint              first_data     [NUM_DIES] = '{default: 0};
  longint              last_data      [NUM_DIES] = '{default: 0};
  longint              data_count     [NUM_DIES] = '{default: 0};
  bit                  selected       [NUM_DIES] = '{default: 1'b0};

  function automatic void close_phase(int d);
    if (data_count[d] > 0 && measure_fill) begin
      fill_words = fill_words + data_count[d];
      fill_span  = fill_span + (last_data[d] - first_data[d] + 1);
    end
    data_count[d]    = 0;
    phase_command[d] = 8'h00;
  endfunction

  function automatic void channel_cycle();
    int  low;
    int  die;
    bit  strobe;
    bit  idle;
    cycle++;
    low = 0;
    die = -1;
    for (int d = 0; d < NUM_DIES; d++) begin
      if (!phy_ce_n[d]) begin
        low++;
        die = d;
      end
      if (selected[d] && phy_ce_n[d]) close_phase(d);
      selected[d] = !phy_ce_n[d];
    end
    strobe = phy_we || phy_re || phy_cle || phy_ale;
    idle   = (low == 0) && !strobe && !phy_dq_oe;
    if (!checks_on || channel_quiet) begin
      last_rate = phy_rate;
      last_idle = idle;
      return;
    end

    // strobe rules
    if (low > 1) fail($sformatf("chip enables %04h: more than one die selected", ~phy_ce_n));
    if (strobe && low != 1) fail("strobe with no die selected");
    if ((phy_cle || phy_ale) && !phy_we) fail("command or address latch without the write strobe");
    if (phy_cle && phy_ale) fail("command and address latch in one cycle");
    if (phy_we && phy_re) fail("write and read strobe in one cycle");
    if (phy_we != phy_dq_oe) fail($sformatf("phy_dq_oe %0d in a cycle with phy_we %0d", phy_dq_oe, phy_we));
    if (low == 1 && last_low == 1 && phy_ce_n != last_ce_n) fail("chip enable moved to another die with no idle cycle between phases");
    last_low  = low;
    last_ce_n = phy_ce_n;

    // channel rate
    if (low == 1 && !rate_allowed(die, phy_rate))
      fail($sformatf("die %0d driven at %s rate", die, phy_rate ? "compatibility" : "full"));
    if (phy_rate != last_rate) begin
      if (!idle || !last_idle) fail("channel rate changed inside a bus phase");
      rate_changed = cycle;
    end
    last_rate = phy_rate;
    last_idle = idle;

    // resets
    reset_cycles = chan_sync2 ? 0 : reset_cycles + 1;
    if (reset_cycles > chan_reset_grace && !idle) fail("channel outputs active while the channel is in reset");
    if (reset_cycles > chan_reset_grace && phy_wp_n) fail("phy_wp_n high while the channel is in reset");
    if (!rst_core_n) begin
      if (core_low_since < 0) core_low_since = cycle;
      if (cycle - core_low_since > CORE_RESET_IDLE && !idle)
        fail($sformatf("channel still active %0d cycles into a core reset", CORE_RESET_IDLE));
    end else begin
      core_low_since = -1;
    end

    // The channel may still start a phase popped before the core reset reached
    // it. Later, with no command taken since, a phase can only be a stale
    // descriptor.
    if (low == 1 && last_start_low == 0 && !header_taken && $realtime > core_fall_ns + QUIET_AFTER_NS)
      fail($sformatf("die %0d: phase started %0.1f ns after a core reset with no command taken since", die, $realtime - core_fall_ns));
    last_start_low = low;

    // data phases
    if (low == 1) begin
      if (phy_we && phy_cle) begin
        phase_command[die] = phy_dq_out[7:0];
      end else if ((phy_we && !phy_ale && phase_command[die] == 8'h85) ||
                   (phy_re && phase_command[die] == 8'hE0)) begin
        if (data_count[die] == 0) first_data[die] = cycle;
        last_data[die]  = cycle;
        data_count[die] = data_count[die] + 1;
      end
    end
  endfunction

  always @(negedge clk_phy_fast) if (phy_rate === 1'b0) channel_cycle();
  always @(negedge clk_phy_slow) if (phy_rate === 1'b1) channel_cycle();

  // ==========================================================================
  // Output edges
  // ==========================================================================
  // Every channel output must move on a rising edge of the PHY clock in use.
  // A move at any other time means a clock glitch or an output that is not
  // launched from the channel clock.
  always @(phy_ce_n or phy_we or phy_re or phy_cle or phy_ale or phy_dq_oe or phy_dq_out) begin
    longint now;
    longint wanted;
    now    = now_ps();
    wanted = phy_rate ? slow_rise_ps : fast_rise_ps;
    if (checks_on && !channel_quiet && now != wanted && !(cycle - rate_changed < 4 && (now == fast_rise_ps || now == slow_rise_ps)))
      fail($sformatf("channel output moved off the %s clock edge", phy_rate ? "slow" : "fast"));
  end

endmodule
